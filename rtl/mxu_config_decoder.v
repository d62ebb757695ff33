// Configuration packet decoder holding the settings for the next token group.
module mxu_config_decoder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        take,           // a configuration beat leaves the queue head
  input  wire [16:0] fields,         // act_tdata[16:0] of that beat
  output reg  [1:0]  act_format,
  output reg  [1:0]  weight_format,
  output reg  [5:0]  last_block,     // nb - 1
  output reg         single_block,   // nb = 1
  output reg         weight_set
);

  // FIELDS
  wire [1:0] new_act_format = fields[1:0];
  wire [1:0] new_weight_format = fields[3:2];
  wire [5:0] new_last_block = fields[13:8];
  wire       new_weight_set = fields[16];

  // Two-plane weights fill a set with 32 blocks, so a larger nb is taken as 32.
  wire two_planes = (new_weight_format != 2'd3);
  wire [5:0] clamped_last_block = (two_planes && new_last_block[5]) ? 6'd31 : new_last_block;

  always @(posedge clk)
    if (!rst_n) begin
      act_format <= 2'd0;
      weight_format <= 2'd0;
      last_block <= 6'd0;
      single_block <= 1'b1;
      weight_set <= 1'b0;
    end else if (take) begin
      act_format <= new_act_format;
      weight_format <= new_weight_format;
      last_block <= clamped_last_block;
      single_block <= (new_last_block == 6'd0);
      weight_set <= new_weight_set;
    end

endmodule
