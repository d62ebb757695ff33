// Exact 42-bit sum of the aligned products, as a carry-save tree and a carry-propagate add.
`include "mxu_params.vh"

module mxu_sum_tree (
  input  wire                          clk_tree, // edge 9
  input  wire                          clk_add,  // edge 10
  input  wire [37*`MXU_PRODUCTS-1:0]   products,
  output reg  [41:0]                   sum
);

  // The last 3:2 level sits after the register, which balances the tree stage against the add.
  localparam integer LEVELS = 7;

  // Rows left after a number of 3:2 levels, starting from one row per product.
  function integer rows_after;
    input integer level;
    integer count;
    integer step;
    begin
      count = `MXU_PRODUCTS;
      for (step = 0; step < level; step = step + 1)
        count = (count / 3) * 2 + (count % 3);
      rows_after = count;
    end
  endfunction

  // SIGN EXTENSION
  // Each product enters with its sign bit inverted and no extension. The missing
  // -2^36 of all 32 rows is -2^41, which modulo 2^42 is a flip of bit 41 of the sum.
  wire [41:0] row [0:LEVELS][0:`MXU_PRODUCTS-1];

  genvar lane;
  genvar level;
  genvar group;
  genvar rest;

  generate
    for (lane = 0; lane < `MXU_PRODUCTS; lane = lane + 1) begin : entry
      assign row[0][lane] = {5'd0, !products[37*lane+36], products[37*lane +: 36]};
    end
  endgenerate

  // CARRY-SAVE LEVELS
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam integer INPUTS = rows_after(level);
      localparam integer GROUPS = INPUTS / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [41:0] first_row = row[level][3*group];
        wire [41:0] second_row = row[level][3*group+1];
        wire [41:0] third_row = row[level][3*group+2];
        wire [41:0] majority = (first_row & second_row) | (first_row & third_row) | (second_row & third_row);

        assign row[level+1][2*group] = first_row ^ second_row ^ third_row;
        assign row[level+1][2*group+1] = {majority[40:0], 1'b0};
      end

      for (rest = 3*GROUPS; rest < INPUTS; rest = rest + 1) begin : pass
        assign row[level+1][rest-GROUPS] = row[level][rest];
      end
    end
  endgenerate

  // CARRY-SAVE REGISTER
  reg [41:0] partial_first;
  reg [41:0] partial_second;
  reg [41:0] partial_third;

  always @(posedge clk_tree) begin
    partial_first <= row[LEVELS][0];
    partial_second <= row[LEVELS][1];
    partial_third <= row[LEVELS][2];
  end

  // LAST LEVEL, WITH THE BIT 41 FLIP
  wire [41:0] final_sum = partial_first ^ partial_second ^ partial_third ^ {1'b1, 41'd0};
  wire [41:0] final_majority = (partial_first & partial_second) | (partial_first & partial_third) | (partial_second & partial_third);
  wire [41:0] final_carry = {final_majority[40:0], 1'b0};

  // CARRY-PROPAGATE ADD
  // The adder is written as a prefix tree because synthesis built a ripple adder behind the 3:2 level.
  wire [41:0] group_generate [0:6];
  wire [41:0] group_propagate [0:6];

  assign group_generate[0] = final_sum & final_carry;
  assign group_propagate[0] = final_sum ^ final_carry;

  genvar stage;
  genvar position;

  generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : prefix
      for (position = 0; position < 42; position = position + 1) begin : node
        if (position >= (1 << stage)) begin : combine
          assign group_generate[stage+1][position] = group_generate[stage][position] |
                                                     (group_propagate[stage][position] & group_generate[stage][position-(1<<stage)]);
          assign group_propagate[stage+1][position] = group_propagate[stage][position] & group_propagate[stage][position-(1<<stage)];
        end else begin : pass
          assign group_generate[stage+1][position] = group_generate[stage][position];
          assign group_propagate[stage+1][position] = group_propagate[stage][position];
        end
      end
    end
  endgenerate

  always @(posedge clk_add)
    sum <= group_propagate[0] ^ {group_generate[6][40:0], 1'b0};

endmodule
