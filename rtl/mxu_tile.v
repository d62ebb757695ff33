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

  localparam integer PRODUCTS = `MXU_PRODUCTS;

  // The two-cycle fold for 16 products is not built, so any other size must stop here.
  generate
    if (PRODUCTS != 32) begin : products_check
      $error("mxu_tile is built for MXU_PRODUCTS = 32 only");
    end
  endgenerate

  // CONTROL
  reg valid_5;
  reg valid_6;
  reg valid_7;
  reg valid_8;
  reg valid_9;
  reg valid_10;
  reg last_5;
  reg last_6;
  reg last_7;
  reg last_8;
  reg last_9;
  reg last_10;

  always @(posedge clk)
    if (!rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      last_5 <= 1'b0;
      last_6 <= 1'b0;
      last_7 <= 1'b0;
      last_8 <= 1'b0;
      last_9 <= 1'b0;
      last_10 <= 1'b0;
    end else begin
      valid_5 <= act_valid;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      last_5 <= act_last;
      last_6 <= last_5;
      last_7 <= last_6;
      last_8 <= last_7;
      last_9 <= last_8;
      last_10 <= last_9;
    end

  // CLOCK GATES
  wire clk_input;
  wire clk_decode;
  wire clk_product;
  wire clk_aligned;
  wire clk_tree;
  wire clk_add;

  mxu_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (act_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_input)
  );

  mxu_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (valid_5 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  mxu_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_6 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  mxu_clock_gate u_gate_aligned (
    .clk         (clk),
    .enable      (valid_7 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_aligned)
  );

  mxu_clock_gate u_gate_tree (
    .clk         (clk),
    .enable      (valid_8 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_tree)
  );

  mxu_clock_gate u_gate_add (
    .clk         (clk),
    .enable      (valid_9 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_add)
  );

  // EDGE 5: INPUT REGISTER
  reg [255:0] data_5;
  reg [7:0]   scale_5;
  reg [1:0]   format_copy_5 [0:15]; // one copy per two lanes
  reg [2:0]   token_5;
  reg         first_5;
  reg         wswap_5;

  integer copy;

  always @(posedge clk_input) begin
    data_5 <= act_data;
    scale_5 <= act_scale;
    for (copy = 0; copy < 16; copy = copy + 1)
      format_copy_5[copy] <= act_fmt;
    token_5 <= act_token;
    first_5 <= act_first;
    wswap_5 <= act_wswap;
  end

  // WEIGHTS
  wire [31:0]  weight_sign;
  wire [127:0] weight_significand;
  wire [127:0] weight_exponent;
  wire [7:0]   weight_scale;
  wire         weight_nan;

  mxu_weight_regs u_weights (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .wgt_data           (wgt_data),
    .wgt_scale          (wgt_scale),
    .wgt_fmt            (wgt_fmt),
    .wgt_load           (wgt_load),
    .swap               (valid_5 & wswap_5),
    .weight_sign        (weight_sign),
    .weight_significand (weight_significand),
    .weight_exponent    (weight_exponent),
    .weight_scale       (weight_scale),
    .weight_nan         (weight_nan)
  );

  // LANES
  wire [PRODUCTS-1:0]    element_nan;
  wire [37*PRODUCTS-1:0] aligned_products;

  genvar lane;

  generate
    for (lane = 0; lane < PRODUCTS; lane = lane + 1) begin : lanes
      mxu_lane u_lane (
        .clk_decode         (clk_decode),
        .clk_product        (clk_product),
        .clk_aligned        (clk_aligned),
        .act_element        (data_5[8*lane +: 8]),
        .act_format         (format_copy_5[lane / 2]),
        .act_nan            (element_nan[lane]),
        .weight_sign        (weight_sign[lane]),
        .weight_significand (weight_significand[4*lane +: 4]),
        .weight_exponent    (weight_exponent[4*lane +: 4]),
        .aligned_product    (aligned_products[37*lane +: 37])
      );
    end
  endgenerate

  // BLOCK SIDEBAND, EDGES 6 TO 10
  reg [7:0] scale_6;
  reg       nan_6;
  reg [2:0] token_6;
  reg       first_6;

  always @(posedge clk_decode) begin
    scale_6 <= scale_5;
    nan_6 <= (|element_nan) || (scale_5 == 8'hFF);
    token_6 <= token_5;
    first_6 <= first_5;
  end

  reg [9:0] exponent_7;
  reg       nan_7;
  reg [2:0] token_7;
  reg       first_7;

  // The offset of 152 moves the block exponent onto the accumulator's biased scale.
  always @(posedge clk_product) begin
    exponent_7 <= {2'b00, scale_6} + {2'b00, weight_scale} + 10'd152;
    nan_7 <= nan_6 || weight_nan;
    token_7 <= token_6;
    first_7 <= first_6;
  end

  reg [9:0] exponent_8;
  reg       nan_8;
  reg [2:0] token_8;
  reg       first_8;

  always @(posedge clk_aligned) begin
    exponent_8 <= exponent_7;
    nan_8 <= nan_7;
    token_8 <= token_7;
    first_8 <= first_7;
  end

  reg [9:0] exponent_9;
  reg       nan_9;
  reg [2:0] token_9;
  reg       first_9;

  always @(posedge clk_tree) begin
    exponent_9 <= exponent_8;
    nan_9 <= nan_8;
    token_9 <= token_8;
    first_9 <= first_8;
  end

  reg [9:0] exponent_10;
  reg       nan_10;
  reg [2:0] token_10;
  reg       first_10;

  always @(posedge clk_add) begin
    exponent_10 <= exponent_9;
    nan_10 <= nan_9;
    token_10 <= token_9;
    first_10 <= first_9;
  end

  // SUM TREE
  wire [41:0] block_sum;

  mxu_sum_tree u_sum_tree (
    .clk_tree (clk_tree),
    .clk_add  (clk_add),
    .products (aligned_products),
    .sum      (block_sum)
  );

  // ACCUMULATION
  mxu_accumulator u_accumulator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sum_valid    (valid_10),
    .sum_last     (last_10),
    .sum_token    (token_10),
    .sum_first    (first_10),
    .sum_nan      (nan_10),
    .sum_exponent (exponent_10),
    .sum_value    (block_sum),
    .res_in       (res_in),
    .res_shift    (res_shift),
    .res_out      (res_out)
  );

  // The flow stitches the scan chains, so the RTL ties the outputs low.
  assign scan_out = 4'b0000;

endmodule
