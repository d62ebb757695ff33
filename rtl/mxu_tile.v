// One output channel of the MX dot-product array with its eight accumulators.
`include "mxu_params.vh"

module mxu_tile (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // ACTIVATION SLOT
  input  wire [255:0] act_data,
  input  wire [7:0]   act_scale,
  input  wire         act_valid,
  input  wire [2:0]   act_token,
  input  wire         act_first,
  input  wire         act_last,
  input  wire         act_wswap,
  input  wire [1:0]   act_fmt,

  // NEXT WEIGHT BLOCK
  input  wire [255:0] wgt_data,
  input  wire [7:0]   wgt_scale,
  input  wire [1:0]   wgt_fmt,
  input  wire         wgt_load,

  // SHADOW CHAIN
  input  wire [255:0] res_in,
  output wire [255:0] res_out,
  input  wire         res_shift,

  // SCAN
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  reg         shift_q;
  reg [255:0] shadow;

  always @(posedge clk)
    if (!rst_n)
      shift_q <= 1'b0;
    else
      shift_q <= res_shift;

  always @(posedge clk)
    if (shift_q)
      shadow <= res_in;

  assign res_out = shadow;
  assign scan_out = 4'b0000;

endmodule
