// Exact 42-bit sum of the aligned products, as a carry-save tree and a carry-propagate add.
`include "mxu_params.vh"

module mxu_sum_tree (
  input  wire                          clk_tree, // edge 9
  input  wire                          clk_add,  // edge 10
  input  wire [37*`MXU_PRODUCTS-1:0]   products,
  output reg  [41:0]                   sum
);

  localparam integer LEVELS = 8;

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
  // -2^36 of all 32 rows is -2^41, which modulo 2^42 is the flip of bit 41 after the add.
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
  reg [41:0] partial_sum;
  reg [41:0] partial_carry;

  always @(posedge clk_tree) begin
    partial_sum <= row[LEVELS][0];
    partial_carry <= row[LEVELS][1];
  end

  // CARRY-PROPAGATE ADD
  always @(posedge clk_add)
    sum <= (partial_sum + partial_carry) ^ {1'b1, 41'd0};

endmodule
