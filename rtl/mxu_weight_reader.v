// Weight read path from the SRAM pins to the row buses of the tiles.
module mxu_weight_reader (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // READ LAUNCH
  input  wire          read_valid,
  input  wire          read_set,
  input  wire [1:0]    read_format,
  input  wire [5:0]    read_block,
  input  wire [2:0]    read_slot,
  input  wire          read_restart,

  // LOADER WRITES
  input  wire [7:0]    write_enable,
  input  wire [7:0]    write_address,
  input  wire [127:0]  write_data,
  input  wire          scale_request,
  input  wire          scale_merge,
  input  wire [7:0]    scale_address,
  input  wire [63:0]   scale_data,
  input  wire [1:0]    scale_busy,
  output wire          scale_done,
  output reg           merge_ready,
  output wire [63:0]   merge_data,

  // PLANE SRAMS
  output wire [7:0]    plane_ce,
  output wire [7:0]    plane_we,
  output wire [15:0]   plane_address,  // set 0, set 1
  output wire [127:0]  plane_wdata,
  input  wire [1023:0] plane_rdata,    // SRAM k in [128k+127:128k]

  // SCALE SRAM
  output wire          scale_ce,
  output wire          scale_we,
  output wire [7:0]    scale_sram_address,
  output wire [63:0]   scale_wdata,
  input  wire [63:0]   scale_rdata,

  // ROW REGISTERS
  output reg  [1023:0] row_data,
  output reg  [31:0]   row_scale,
  output reg  [7:0]    row_format,
  output reg  [15:0]   row_load,
  output reg           row_restart
);

  localparam integer SELECT_COPIES = 22;   // 512 capture bits, 24 per copy
  localparam integer FORMAT_COPIES = 16;   // 128 low nibble bits of one row, two nibbles a copy

  // SRAM PINS
  wire read_fp4 = (read_format == 2'd3);
  wire [7:0] read_address = read_fp4 ? {read_block[5:0], read_slot[1:0]} : {read_block[4:0], read_slot[2:0]};
  wire [6:0] read_word = read_fp4 ? {read_block[5:0], read_slot[1]} : {read_block[4:0], read_slot[2:1]};
  wire scale_read = read_valid && !read_slot[0];

  genvar set_index;
  genvar sram;

  generate
    for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : sets
      wire set_read = read_valid && (read_set == set_index);

      assign plane_address[8*set_index +: 8] = set_read ? read_address : write_address;

      for (sram = 0; sram < 4; sram = sram + 1) begin : srams
        assign plane_ce[4*set_index + sram] = set_read || write_enable[4*set_index + sram];
        assign plane_we[4*set_index + sram] = write_enable[4*set_index + sram];
      end
    end
  endgenerate

  assign plane_wdata = write_data;

  assign scale_done = scale_request && !scale_read;
  assign scale_ce = scale_read || scale_request;
  assign scale_we = scale_done && !scale_merge;
  assign scale_sram_address = scale_read ? {read_set, read_word} : scale_address;
  assign scale_wdata = scale_data;

  // SRAM ACCESS EDGE
  reg                     access_valid;
  reg                     access_restart;
  reg [2:0]               access_slot;
  reg [1:0]               access_format;
  reg [SELECT_COPIES-1:0] access_set;
  reg                     access_scale;

  always @(posedge clk)
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_restart <= 1'b0;
    end else begin
      access_valid <= read_valid;
      access_restart <= read_restart;
    end

  always @(posedge clk) begin
    access_slot <= read_slot;
    access_format <= read_format;
    access_set <= {SELECT_COPIES{read_set}};
    access_scale <= scale_read;
  end

  // CAPTURE
  // Read data is valid only in the cycle after the read, so it is taken here beside the
  // SRAMs. The scale word serves two slots and is held between its reads.
  reg [511:0] capture_plane;
  reg [63:0]  capture_scale;
  reg         capture_valid;
  reg         capture_restart;
  reg [2:0]   capture_slot;
  reg [1:0]   capture_format;

  wire [511:0] set0_rdata = plane_rdata[511:0];
  wire [511:0] set1_rdata = plane_rdata[1023:512];

  genvar bit_index;

  // The north and south halves stand apart beside their SRAMs, so each has its own gate.
  wire [1:0] capture_clk;
  wire       scale_clk;

  mxu_clock_gate u_gate_capture_north (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  mxu_clock_gate u_gate_capture_south (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  mxu_clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (access_scale),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  generate
    for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : capture_bits
      always @(posedge capture_clk[bit_index / 256])
        capture_plane[bit_index] <= access_set[bit_index / 24] ? set1_rdata[bit_index] : set0_rdata[bit_index];
    end
  endgenerate

  always @(posedge scale_clk)
    capture_scale <= scale_rdata;

  // MERGE READ
  // The loader merges a read-back word straight from the SRAM pins, in the cycle after the read.
  assign merge_data = scale_rdata;

  always @(posedge clk)
    if (!rst_n)
      merge_ready <= 1'b0;
    else
      merge_ready <= scale_done && scale_merge;

  always @(posedge clk)
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_restart <= 1'b0;
    end else begin
      capture_valid <= access_valid;
      capture_restart <= access_restart;
    end

  always @(posedge clk) begin
    capture_slot <= access_slot;
    capture_format <= access_format;
  end

  // HALF ARRAY
  // SRAMs 0 and 1 feed tile rows 0 and 1, SRAMs 2 and 3 rows 2 and 3. A FP6 or FP8 slot
  // uses the scales at bytes 4p and 4p+2 of the word (p the slot's parity), a FP4 slot
  // bytes 4p to 4p+3, one per row.
  reg [255:0]             north;
  reg [255:0]             south;
  reg [31:0]              half_scale;
  reg                     half_valid;
  reg                     half_restart;
  reg [2:0]               half_slot;
  reg [1:0]               half_format;
  reg [2*FORMAT_COPIES-1:0] half_fp4;

  wire capture_fp4 = (capture_format == 2'd3);
  wire [31:0] scale_half_word = capture_slot[0] ? capture_scale[63:32] : capture_scale[31:0];

  wire half_clk;
  wire north_clk;
  wire south_clk;

  mxu_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  mxu_clock_gate u_gate_north (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  mxu_clock_gate u_gate_south (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always @(posedge north_clk)
    north <= capture_plane[255:0];

  always @(posedge south_clk)
    south <= capture_plane[511:256];

  always @(posedge half_clk) begin
    half_scale[7:0] <= scale_half_word[7:0];
    half_scale[15:8] <= capture_fp4 ? scale_half_word[15:8] : scale_half_word[7:0];
    half_scale[23:16] <= scale_half_word[23:16];
    half_scale[31:24] <= capture_fp4 ? scale_half_word[31:24] : scale_half_word[23:16];
    half_slot <= capture_slot;
    half_format <= capture_format;
    half_fp4 <= {(2*FORMAT_COPIES){capture_fp4}};
  end

  // A row's registers load only for a slot that loads one of its tiles: every slot for FP4, and
  // slots 0 to 3 for rows 0 and 2, 4 to 7 for rows 1 and 3 otherwise.
  reg [3:0] half_row_load;

  always @(posedge clk)
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_restart <= 1'b0;
      half_row_load <= 4'd0;
    end else begin
      half_valid <= capture_valid;
      half_restart <= capture_restart;
      half_row_load <= {4{capture_valid}} & (capture_fp4 ? 4'b1111 : (capture_slot[2] ? 4'b1010 : 4'b0101));
    end

  // ROW
  // Each element gets one byte, high nibble over low nibble. A FP4 block has only a low
  // plane, which rows 1 and 3 take from the second SRAM of their half.
  genvar nibble;
  genvar row;
  genvar column;

  wire [3:0] row_clk;

  generate
    for (row = 0; row < 4; row = row + 1) begin : row_gates
      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (half_row_load[row]),
        .test_enable (scan_en),
        .gated_clk   (row_clk[row])
      );
    end

    for (nibble = 0; nibble < 32; nibble = nibble + 1) begin : nibbles
      wire [3:0] sram0 = north[4*nibble +: 4];
      wire [3:0] sram1 = north[128 + 4*nibble +: 4];
      wire [3:0] sram2 = south[4*nibble +: 4];
      wire [3:0] sram3 = south[128 + 4*nibble +: 4];

      always @(posedge row_clk[0])
        row_data[8*nibble +: 8] <= {sram1, sram0};

      always @(posedge row_clk[1])
        row_data[256 + 8*nibble +: 8] <= {sram1, half_fp4[nibble / 2] ? sram1 : sram0};

      always @(posedge row_clk[2])
        row_data[512 + 8*nibble +: 8] <= {sram3, sram2};

      always @(posedge row_clk[3])
        row_data[768 + 8*nibble +: 8] <= {sram3, half_fp4[FORMAT_COPIES + nibble / 2] ? sram3 : sram2};
    end

    for (row = 0; row < 4; row = row + 1) begin : rows
      localparam ODD_ROW = (row % 2 == 1);

      always @(posedge row_clk[row]) begin
        row_scale[8*row +: 8] <= half_scale[8*row +: 8];
        row_format[2*row +: 2] <= half_format;
      end

      // A FP6 or FP8 slot s loads tile s and tile s+8, a FP4 slot s the tiles s, s+4, s+8, s+12.
      for (column = 0; column < 4; column = column + 1) begin : columns
        localparam [1:0] COLUMN = column;

        always @(posedge clk)
          if (!rst_n)
            row_load[4*row + column] <= 1'b0;
          else
            row_load[4*row + column] <= half_valid
                                        && (half_slot[1:0] == COLUMN)
                                        && ((half_format == 2'd3) || (half_slot[2] == ODD_ROW[0]));
      end
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n)
      row_restart <= 1'b0;
    else
      row_restart <= half_valid && half_restart;

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert (!(read_valid && |(write_enable & (read_set ? 8'hF0 : 8'h0F))));
      assert (!(scale_read && scale_request && (scale_address == {read_set, read_word})));
      assert (!(scale_read && scale_busy[read_set]));
    end

endmodule
