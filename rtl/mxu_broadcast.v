// Activation broadcast from the issue register to the four tile rows.
module mxu_broadcast (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // ISSUE REGISTER
  input  wire [255:0]  issue_data,
  input  wire [7:0]    issue_scale,
  input  wire          issue_valid,
  input  wire [2:0]    issue_token,
  input  wire          issue_first,
  input  wire          issue_last,
  input  wire          issue_wswap,
  input  wire [1:0]    issue_format,

  // ROW REGISTERS
  output wire [1023:0] row_data,
  output wire [31:0]   row_scale,
  output wire [3:0]    row_valid,
  output wire [11:0]   row_token,
  output wire [3:0]    row_first,
  output wire [3:0]    row_last,
  output wire [3:0]    row_wswap,
  output wire [7:0]    row_format
);

  // One slot is 256 data bits, the scale, token, first, wswap and format; valid and last
  // travel apart because they are reset.
  localparam integer WIDTH = 256 + 8 + 3 + 1 + 1 + 2;

  wire [WIDTH-1:0] issue_slot = {issue_format, issue_wswap, issue_first, issue_token, issue_scale, issue_data};

  // ROOT
  reg [WIDTH-1:0] root_slot;
  reg             root_valid;
  reg             root_last;

  // Each slot register loads only with its valid, so it holds its last beat between activations.
  // A tile takes a slot only at an edge where its valid is high.
  wire root_clk;

  mxu_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  always @(posedge root_clk)
    root_slot <= issue_slot;

  always @(posedge clk)
    if (!rst_n) begin
      root_valid <= 1'b0;
      root_last <= 1'b0;
    end else begin
      root_valid <= issue_valid;
      root_last <= issue_last;
    end

  // MID AND ROW
  // A mid register serves two rows, and a row register the four tiles of its row.
  reg [WIDTH-1:0] mid_slot [0:1];
  reg [1:0]       mid_valid;
  reg [1:0]       mid_last;
  reg [WIDTH-1:0] row_slot [0:3];
  reg [3:0]       row_valid_q;
  reg [3:0]       row_last_q;

  genvar half;
  genvar row;

  generate
    for (half = 0; half < 2; half = half + 1) begin : halves
      wire mid_clk;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (root_valid),
        .test_enable (scan_en),
        .gated_clk   (mid_clk)
      );

      always @(posedge mid_clk)
        mid_slot[half] <= root_slot;

      always @(posedge clk)
        if (!rst_n) begin
          mid_valid[half] <= 1'b0;
          mid_last[half] <= 1'b0;
        end else begin
          mid_valid[half] <= root_valid;
          mid_last[half] <= root_last;
        end
    end

    for (row = 0; row < 4; row = row + 1) begin : rows
      wire row_clk;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (mid_valid[row / 2]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk)
        row_slot[row] <= mid_slot[row / 2];

      always @(posedge clk)
        if (!rst_n) begin
          row_valid_q[row] <= 1'b0;
          row_last_q[row] <= 1'b0;
        end else begin
          row_valid_q[row] <= mid_valid[row / 2];
          row_last_q[row] <= mid_last[row / 2];
        end

      assign row_data[256*row +: 256] = row_slot[row][255:0];
      assign row_scale[8*row +: 8] = row_slot[row][263:256];
      assign row_token[3*row +: 3] = row_slot[row][266:264];
      assign row_first[row] = row_slot[row][267];
      assign row_wswap[row] = row_slot[row][268];
      assign row_format[2*row +: 2] = row_slot[row][270:269];
    end
  endgenerate

  assign row_valid = row_valid_q;
  assign row_last = row_last_q;

endmodule
