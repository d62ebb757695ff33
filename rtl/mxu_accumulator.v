// Scaling of the block sum, FP32 accumulation with one rounding, eight accumulators and their shadows.
module mxu_accumulator (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // BLOCK SUM, EDGE 10
  input  wire         sum_valid,
  input  wire         sum_last,
  input  wire [2:0]   sum_token,
  input  wire         sum_first,
  input  wire         sum_nan,
  input  wire [9:0]   sum_exponent, // Xa + Xw + 152
  input  wire [41:0]  sum_value,

  // SHADOW CHAIN
  input  wire [255:0] res_in,
  input  wire         res_shift,
  output wire [255:0] res_out
);

  // Every exponent below is held with a bias of 384, so that the whole range
  // of a block value (2^-272 to 2^277) and of a sum before flushing stays unsigned.

  // PRIORITY ENCODERS
  function [6:0] leading_zeros;
    input [63:0] value;
    integer bit_index;
    reg found;
    begin
      leading_zeros = 7'd64;
      found = 1'b0;
      for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1)
        if (!found && value[bit_index]) begin
          leading_zeros = 7'd63 - bit_index[6:0];
          found = 1'b1;
        end
    end
  endfunction

  function [6:0] trailing_zeros;
    input [63:0] value;
    integer bit_index;
    reg found;
    begin
      trailing_zeros = 7'd64;
      found = 1'b0;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (!found && value[bit_index]) begin
          trailing_zeros = bit_index[6:0];
          found = 1'b1;
        end
    end
  endfunction

  // CONTROL
  reg        valid_11;
  reg        valid_12;
  reg        valid_13;
  reg        valid_14;
  reg        last_11;
  reg        last_12;
  reg        last_13;
  reg        last_14;
  reg  [7:0] write_token_15;
  reg [63:0] copy_select_15; // one copy per 4 shadow bits
  reg        copy_gate_15;   // shadow gate enable, apart from the selects
  reg        shift_16;

  always @(posedge clk)
    if (!rst_n) begin
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
      valid_13 <= 1'b0;
      valid_14 <= 1'b0;
      last_11 <= 1'b0;
      last_12 <= 1'b0;
      last_13 <= 1'b0;
      last_14 <= 1'b0;
      shift_16 <= 1'b0;
    end else begin
      valid_11 <= sum_valid;
      valid_12 <= valid_11;
      valid_13 <= valid_12;
      valid_14 <= valid_13;
      last_11 <= sum_last;
      last_12 <= last_11;
      last_13 <= last_12;
      last_14 <= last_13;
      shift_16 <= res_shift;
    end

  // CLOCK GATES
  wire clk_11;
  wire clk_12;
  wire clk_13;
  wire clk_14;
  wire clk_15;
  wire clk_shadow;
  wire [7:0] clk_accumulator;

  mxu_clock_gate u_gate_11 (
    .clk         (clk),
    .enable      (sum_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_11)
  );

  mxu_clock_gate u_gate_12 (
    .clk         (clk),
    .enable      (valid_11 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_12)
  );

  mxu_clock_gate u_gate_13 (
    .clk         (clk),
    .enable      (valid_12 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_13)
  );

  mxu_clock_gate u_gate_14 (
    .clk         (clk),
    .enable      (valid_13 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_14)
  );

  mxu_clock_gate u_gate_15 (
    .clk         (clk),
    .enable      (valid_14 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_15)
  );

  mxu_clock_gate u_gate_shadow (
    .clk         (clk),
    .enable      (copy_gate_15 | shift_16 | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shadow)
  );

  genvar token;

  generate
    for (token = 0; token < 8; token = token + 1) begin : accumulator_gate
      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_token_15[token] | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_accumulator[token])
      );
    end
  endgenerate

  // EDGE 11: MAGNITUDE AND LEADING ONE
  reg         sign_11;
  reg  [40:0] magnitude_11;
  reg  [5:0]  zeros_11;
  reg  [5:0]  zeros_shift_11; // copy for the shifter
  reg  [9:0]  exponent_11;
  reg         nan_11;
  reg  [2:0]  read_token_11 [0:7]; // one copy per 4 accumulator bits
  reg  [7:0]  read_first_11;

  wire [41:0] magnitude = sum_value[41] ? (42'd0 - sum_value) : sum_value;
  wire [6:0]  magnitude_zeros = leading_zeros({magnitude[40:0], 1'b1, 22'd0});

  integer read_copy;

  always @(posedge clk_11) begin
    sign_11 <= sum_value[41];
    magnitude_11 <= magnitude[40:0];
    zeros_11 <= magnitude_zeros[5:0];
    zeros_shift_11 <= magnitude_zeros[5:0];
    exponent_11 <= sum_exponent;
    nan_11 <= sum_nan;
    for (read_copy = 0; read_copy < 8; read_copy = read_copy + 1) begin
      read_token_11[read_copy] <= sum_token;
      read_first_11[read_copy] <= sum_first;
    end
  end

  // EDGE 12: NORMALIZED BLOCK VALUE AND ACCUMULATOR READ
  wire [255:0] accumulator_all;
  reg  [31:0]  accumulator_read;
  reg  [2:0]   group_token;

  reg         sign_12;
  reg  [40:0] mantissa_12;
  reg  [9:0]  exponent_12;
  reg         nan_12;
  reg  [2:0]  token_12;
  reg  [31:0] accumulator_12;

  integer group;

  // A block that starts a group adds into +0.
  always @(*) begin
    for (group = 0; group < 8; group = group + 1) begin
      group_token = read_token_11[group];
      accumulator_read[4*group +: 4] = read_first_11[group] ? 4'd0 : accumulator_all[32*group_token + 4*group +: 4];
    end
  end

  always @(posedge clk_12) begin
    sign_12 <= sign_11;
    mantissa_12 <= magnitude_11 << zeros_shift_11;
    exponent_12 <= exponent_11 - {4'd0, zeros_11};
    nan_12 <= nan_11;
    token_12 <= read_token_11[0];
    accumulator_12 <= accumulator_read;
  end

  // EDGE 13: OPERAND SWAP AND ALIGNMENT
  wire        a_sign = accumulator_12[31];
  wire [7:0]  a_field = accumulator_12[30:23];
  wire [22:0] a_fraction = accumulator_12[22:0];
  wire        a_zero = (a_field == 8'd0);
  wire        a_special = (a_field == 8'hFF);
  wire        a_nan = a_special && (a_fraction != 23'd0);
  wire        a_infinite = a_special && (a_fraction == 23'd0);
  wire [40:0] a_mantissa = a_zero ? 41'd0 : {1'b1, a_fraction, 17'd0};
  wire [9:0]  a_exponent = {2'b00, a_field} + 10'd257;

  wire        v_zero = !mantissa_12[40];
  wire [10:0] exponent_difference = {1'b0, exponent_12} - {1'b0, a_exponent};
  wire        v_exponent_greater = !exponent_difference[10] && (exponent_difference != 11'd0);
  wire        v_same_exponent_larger = (exponent_difference == 11'd0) && (mantissa_12 >= a_mantissa);
  wire        v_larger = !v_zero && !a_special && (a_zero || v_exponent_greater || v_same_exponent_larger);

  wire [40:0] large_mantissa = v_larger ? mantissa_12 : a_mantissa;
  wire [40:0] small_mantissa = v_larger ? a_mantissa : mantissa_12;
  wire [9:0]  large_exponent = v_larger ? exponent_12 : a_exponent;
  wire [10:0] distance = v_larger ? exponent_difference : (11'd0 - exponent_difference);

  // A negative distance only occurs when the smaller operand is zero.
  wire        distance_far = (distance[10:6] != 5'd0);
  wire [41:0] small_aligned = distance_far ? 42'd0 : ({small_mantissa, 1'b0} >> distance[5:0]);

  wire [6:0]  v_trailing = trailing_zeros({23'd0, mantissa_12});
  wire [6:0]  a_trailing = trailing_zeros({23'd0, a_mantissa});
  wire [6:0]  small_trailing = v_larger ? a_trailing : v_trailing;
  wire        sticky = (small_mantissa != 41'd0) && !distance[10] && (distance >= {4'd0, small_trailing} + 11'd2);

  reg  [40:0] large_13;
  reg  [41:0] small_13;
  reg         sticky_13;
  reg         subtract_13;
  reg         sign_13;
  reg  [9:0]  exponent_13;
  reg         nan_13;
  reg         infinite_13;
  reg  [2:0]  token_13;

  always @(posedge clk_13) begin
    large_13 <= large_mantissa;
    small_13 <= small_aligned;
    sticky_13 <= sticky;
    subtract_13 <= sign_12 ^ a_sign;
    sign_13 <= v_larger ? sign_12 : a_sign;
    exponent_13 <= large_exponent;
    nan_13 <= nan_12 || a_nan;
    infinite_13 <= a_infinite;
    token_13 <= token_12;
  end

  // EDGE 14: EXACT ADD
  // The smaller operand carries one bit below the larger one's last bit and a sticky
  // bit below that, which keeps every cancellation exact and every rounding correct.
  wire [43:0] large_term = {1'b0, large_13, 2'b00};
  wire [43:0] small_term = {1'b0, small_13, sticky_13};
  wire [43:0] exact_sum = large_term + (subtract_13 ? ~small_term : small_term) + {43'd0, subtract_13};
  wire [6:0]  sum_zeros = leading_zeros({exact_sum, 1'b1, 19'd0});

  reg  [43:0] sum_14;
  reg  [5:0]  zeros_14;
  reg  [5:0]  zeros_shift_14; // copy for the shifter
  reg         sign_14;
  reg  [9:0]  exponent_14; // of the top bit of the sum
  reg         nan_14;
  reg         infinite_14;
  reg  [2:0]  token_14;

  always @(posedge clk_14) begin
    sum_14 <= exact_sum;
    zeros_14 <= sum_zeros[5:0];
    zeros_shift_14 <= sum_zeros[5:0];
    sign_14 <= sign_13;
    exponent_14 <= exponent_13 + 10'd1;
    nan_14 <= nan_13;
    infinite_14 <= infinite_13;
    token_14 <= token_13;
  end

  // EDGE 15: NORMALIZE
  integer write_index;
  integer select_copy;

  always @(posedge clk)
    if (!rst_n) begin
      write_token_15 <= 8'd0;
      copy_select_15 <= 64'd0;
      copy_gate_15 <= 1'b0;
    end else begin
      for (write_index = 0; write_index < 8; write_index = write_index + 1)
        write_token_15[write_index] <= valid_14 && (token_14 == write_index);
      for (select_copy = 0; select_copy < 64; select_copy = select_copy + 1)
        copy_select_15[select_copy] <= last_14;
      copy_gate_15 <= last_14;
    end

  wire [43:0] normalized = sum_14 << zeros_shift_14;
  wire        round_bit = normalized[19];
  wire        sticky_bits = (normalized[18:0] != 19'd0);

  reg  [23:0] significand_15;
  reg         round_up_15;
  reg  [9:0]  exponent_15;
  reg         sign_15;
  reg         zero_15;
  reg         nan_15;
  reg         infinite_15;

  always @(posedge clk_15) begin
    significand_15 <= normalized[43:20];
    round_up_15 <= round_bit && (sticky_bits || normalized[20]);
    exponent_15 <= exponent_14 - {4'd0, zeros_14};
    sign_15 <= sign_14;
    zero_15 <= (zeros_14 == 6'd44);
    nan_15 <= nan_14;
    infinite_15 <= infinite_14;
  end

  // EDGE 16: ROUND AND WRITE
  // Tininess is judged on the rounded exponent, so a sum that rounds up to 2^-126 is kept.
  wire [24:0] rounded = {1'b0, significand_15} + {24'd0, round_up_15};
  wire [9:0]  final_exponent = exponent_15 + {9'd0, rounded[24]};
  wire        overflow = (final_exponent >= 10'd512);
  wire        underflow = (final_exponent < 10'd258);
  wire [7:0]  exponent_field = final_exponent[7:0] - 8'd1;

  reg  [31:0] result;

  always @(*) begin
    if (nan_15)
      result = 32'h7FC00000;
    else if (infinite_15)
      result = {sign_15, 8'hFF, 23'd0};
    else if (zero_15)
      result = 32'h00000000;
    else if (overflow)
      result = {sign_15, 8'hFF, 23'd0};
    else if (underflow)
      result = {sign_15, 31'd0};
    else
      result = {sign_15, exponent_field, rounded[22:0]};
  end

  generate
    for (token = 0; token < 8; token = token + 1) begin : accumulator_write
      reg [31:0] value;

      always @(posedge clk_accumulator[token])
        value <= result;

      assign accumulator_all[32*token +: 32] = value;
    end
  endgenerate

  // SHADOWS
  reg  [255:0] shadow;

  integer part;

  always @(posedge clk_shadow)
    for (part = 0; part < 64; part = part + 1)
      shadow[4*part +: 4] <= copy_select_15[part] ? accumulator_all[4*part +: 4] : res_in[4*part +: 4];

  assign res_out = shadow;

  // INVARIANTS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // A token must not be read while an earlier block of it is still on its way to the write.
  always @(posedge clk)
    if (rst_n && checks_armed && valid_11 && !read_first_11[0])
      assert (!(valid_12 && token_12 == read_token_11[0]) &&
              !(valid_13 && token_13 == read_token_11[0]) &&
              !(valid_14 && token_14 == read_token_11[0]) &&
              !(write_token_15[read_token_11[0]]));

endmodule
