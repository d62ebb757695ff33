// Next and current weight block of a tile, decoded when the current block is swapped in.
module mxu_weight_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire [255:0] wgt_data,
  input  wire [7:0]   wgt_scale,
  input  wire [1:0]   wgt_fmt,
  input  wire         wgt_load,
  input  wire         swap,

  output reg  [31:0]  weight_sign,
  output reg  [127:0] weight_significand,
  output reg  [127:0] weight_exponent,
  output reg  [7:0]   weight_scale,
  output reg          weight_nan
);

  // CLOCK GATES
  wire clk_next;
  wire clk_current;

  mxu_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (wgt_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_next)
  );

  mxu_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (swap | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_current)
  );

  // NEXT BLOCK
  reg [255:0] next_data;
  reg [7:0]   next_scale;
  reg [1:0]   next_format_copy [0:31]; // one copy per decoder

  integer copy;

  always @(posedge clk_next) begin
    next_data <= wgt_data;
    next_scale <= wgt_scale;
    for (copy = 0; copy < 32; copy = copy + 1)
      next_format_copy[copy] <= wgt_fmt;
  end

  // ELEMENT DECODE
  reg  [31:0]  decoded_sign;
  reg  [127:0] decoded_significand;
  reg  [127:0] decoded_exponent;
  reg  [31:0]  element_nan;

  reg  [7:0]   element;
  reg  [1:0]   format;
  reg  [3:0]   field_exponent;
  reg  [3:0]   exponent_base;
  reg          hidden;

  integer index;

  // Exponents are offset by 9 so that the smallest element exponent (2^-9) is 0.
  always @(*) begin
    for (index = 0; index < 32; index = index + 1) begin
      element = next_data[8*index +: 8];
      format = next_format_copy[index];
      case (format)
        2'd0: begin
          field_exponent = element[6:3];
          hidden = (field_exponent != 4'd0);
          decoded_sign[index] = element[7];
          decoded_significand[4*index +: 4] = {hidden, element[2:0]};
          exponent_base = 4'd15; // -1 modulo 16
        end
        2'd1: begin
          field_exponent = {1'b0, element[4:2]};
          hidden = (field_exponent != 4'd0);
          decoded_sign[index] = element[5];
          decoded_significand[4*index +: 4] = {1'b0, hidden, element[1:0]};
          exponent_base = 4'd4;
        end
        2'd2: begin
          field_exponent = {2'b00, element[4:3]};
          hidden = (field_exponent != 4'd0);
          decoded_sign[index] = element[5];
          decoded_significand[4*index +: 4] = {hidden, element[2:0]};
          exponent_base = 4'd5;
        end
        default: begin
          field_exponent = {2'b00, element[2:1]};
          hidden = (field_exponent != 4'd0);
          decoded_sign[index] = element[3];
          decoded_significand[4*index +: 4] = {2'b00, hidden, element[0]};
          exponent_base = 4'd7;
        end
      endcase
      decoded_exponent[4*index +: 4] = exponent_base + (field_exponent | {3'b000, !hidden});
      element_nan[index] = (format == 2'd0) && (element[6:0] == 7'h7F);
    end
  end

  // CURRENT BLOCK
  always @(posedge clk_current) begin
    weight_sign <= decoded_sign;
    weight_significand <= decoded_significand;
    weight_exponent <= decoded_exponent;
    weight_scale <= next_scale;
    weight_nan <= (|element_nan) || (next_scale == 8'hFF);
  end

endmodule
