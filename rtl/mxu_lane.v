// One product lane: element decode, significand product and alignment onto the 2^-18 grid.
module mxu_lane (
  input  wire        clk_decode,   // edge 6
  input  wire        clk_product,  // edge 7
  input  wire        clk_aligned,  // edge 8

  input  wire [7:0]  act_element,
  input  wire [1:0]  act_format,
  output wire        act_nan,

  input  wire        weight_sign,
  input  wire [3:0]  weight_significand,
  input  wire [3:0]  weight_exponent,

  output reg  [36:0] aligned_product
);

  // ELEMENT FIELDS
  reg  [3:0] field_exponent;
  reg  [3:0] significand;
  reg  [3:0] exponent_base;
  reg        sign;

  wire       hidden = (field_exponent != 4'd0);
  wire [3:0] exponent_floor = field_exponent | {3'b000, !hidden};

  // Exponents are offset by 9 so that the smallest element exponent (2^-9) is 0.
  always @(*) begin
    case (act_format)
      2'd0: begin
        sign = act_element[7];
        field_exponent = act_element[6:3];
        significand = {hidden, act_element[2:0]};
        exponent_base = 4'd15; // -1 modulo 16
      end
      2'd1: begin
        sign = act_element[5];
        field_exponent = {1'b0, act_element[4:2]};
        significand = {1'b0, hidden, act_element[1:0]};
        exponent_base = 4'd4;
      end
      2'd2: begin
        sign = act_element[5];
        field_exponent = {2'b00, act_element[4:3]};
        significand = {hidden, act_element[2:0]};
        exponent_base = 4'd5;
      end
      default: begin
        sign = act_element[3];
        field_exponent = {2'b00, act_element[2:1]};
        significand = {2'b00, hidden, act_element[0]};
        exponent_base = 4'd7;
      end
    endcase
  end

  assign act_nan = (act_format == 2'd0) && (act_element[6:0] == 7'h7F);

  // DECODE REGISTER
  reg       decode_sign;
  reg [3:0] decode_significand;
  reg [3:0] decode_exponent;

  always @(posedge clk_decode) begin
    decode_sign <= sign;
    decode_significand <= significand;
    decode_exponent <= exponent_base + exponent_floor;
  end

  // PRODUCT
  reg       product_sign;
  reg [7:0] product_magnitude;
  reg [4:0] product_exponent;

  always @(posedge clk_product) begin
    product_sign <= decode_sign ^ weight_sign;
    product_magnitude <= decode_significand * weight_significand;
    product_exponent <= {1'b0, decode_exponent} + {1'b0, weight_exponent};
  end

  // ALIGNMENT
  wire [8:0]  signed_product = product_sign ? (9'd0 - {1'b0, product_magnitude}) : {1'b0, product_magnitude};
  wire [36:0] extended_product = {{28{signed_product[8]}}, signed_product};

  always @(posedge clk_aligned)
    aligned_product <= extended_product << product_exponent;

endmodule
