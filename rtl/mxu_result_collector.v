// Result collector taking the row shadow chains to the result port.
module mxu_result_collector #(
  parameter integer ENTRIES = 16        // result buffer depth, set by the top
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ready_block,     // reset in flight anywhere
  input  wire          scan_en,

  // SHADOW CHAINS
  input  wire [1023:0] chain_out,       // eastmost shadow of row r in [256r+255:256r]
  input  wire          unload_valid,
  input  wire [1:0]    unload_row,
  input  wire          unload_last,

  // RESULT PORT
  output reg  [255:0]  res_tdata,
  output reg           res_tvalid,
  output reg           res_tlast,
  input  wire          res_tready,
  output wire          result_sent
);

  localparam integer SELECT_COPIES = 11;   // 257 port bits, 24 per copy
  localparam integer POINTER_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam integer COUNT_BITS = $clog2(ENTRIES + 1);

  localparam [POINTER_BITS-1:0] LAST_ENTRY = ENTRIES - 1;
  localparam [ENTRIES-1:0] FIRST_ENTRY = 1;
  localparam [COUNT_BITS-1:0] FULL_COUNT = ENTRIES;
  localparam [COUNT_BITS-1:0] ONE = 1;

  // CAPTURE CONTROL
  // The beat is captured one edge after unload_valid, when its row's shadow holds it.
  reg                     capture_valid;
  reg                     capture_last;
  reg [1:0]               row_select [0:SELECT_COPIES-1];  // row of the captured beat, one copy per 24 bits

  always @(posedge clk)
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= unload_valid;

  always @(posedge clk)
    capture_last <= unload_last;

  // BUFFER
  wire [256:0]            entries [0:ENTRIES-1];
  reg [POINTER_BITS-1:0]  write_pointer;
  reg [COUNT_BITS-1:0]    count;
  reg                     buffer_empty;
  reg [SELECT_COPIES-1:0] empty_select;                     // copies of buffer_empty
  reg [ENTRIES-1:0]       read_select [0:SELECT_COPIES-1];  // one-hot read pointer, one copy per 24 bits

  wire [255:0] chain_selected;
  wire [256:0] incoming = {capture_last, chain_selected};
  // Both outcomes of the port handshake are formed from registers, and res_tready picks one.
  wire port_free = !res_tvalid || res_tready;
  wire take_buffer = port_free && !buffer_empty;
  wire take_incoming = port_free && buffer_empty && capture_valid;
  wire push = capture_valid && !take_incoming;
  wire [COUNT_BITS-1:0] count_if_free = buffer_empty ? {COUNT_BITS{1'b0}} : (count + {{(COUNT_BITS-1){1'b0}}, capture_valid} - ONE);
  wire [COUNT_BITS-1:0] count_if_held = count + {{(COUNT_BITS-1){1'b0}}, capture_valid};
  wire [COUNT_BITS-1:0] count_next = port_free ? count_if_free : count_if_held;
  wire empty_if_free = buffer_empty || ((count == ONE) && !capture_valid);
  wire empty_if_held = buffer_empty && !capture_valid;
  wire empty_next = port_free ? empty_if_free : empty_if_held;
  wire [POINTER_BITS-1:0] write_pointer_step = (write_pointer == LAST_ENTRY) ? {POINTER_BITS{1'b0}} : (write_pointer + 1'b1);

  assign result_sent = res_tvalid && res_tready;

  // Every capture is written at the write pointer, which moves only when the beat stays in
  // the buffer. This keeps res_tready away from the entries' clock gates.
  genvar entry_index;

  generate
    for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin : buffer_entries
      wire entry_clk;
      reg [256:0] data;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_valid && (write_pointer == entry_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= incoming;

      assign entries[entry_index] = data;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      count <= {COUNT_BITS{1'b0}};
      buffer_empty <= 1'b1;
      empty_select <= {SELECT_COPIES{1'b1}};
    end else begin
      if (push)
        write_pointer <= write_pointer_step;
      count <= count_next;
      buffer_empty <= empty_next;
      empty_select <= {SELECT_COPIES{empty_next}};
    end

  genvar copy;

  generate
    for (copy = 0; copy < SELECT_COPIES; copy = copy + 1) begin : select_copies
      always @(posedge clk)
        row_select[copy] <= unload_row;

      // Each copy steps on its own, so that a select bit reaches one gate per port bit.
      always @(posedge clk)
        if (!rst_n)
          read_select[copy] <= FIRST_ENTRY;
        else if (take_buffer)
          read_select[copy] <= {read_select[copy][ENTRIES-2:0], read_select[copy][ENTRIES-1]};
    end
  endgenerate

  // PORT REGISTER
  // res_tready reaches the port register only through its load enable. The data source is
  // chosen from registers alone.
  wire [256:0] port_next;

  wire [256:0] buffer_head;

  genvar bit_index;
  genvar entry;

  generate
    for (bit_index = 0; bit_index < 257; bit_index = bit_index + 1) begin : head_bits
      wire [ENTRIES-1:0] column;

      for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : head_entries
        assign column[entry] = read_select[bit_index / 24][entry] && entries[entry][bit_index];
      end

      assign buffer_head[bit_index] = |column;
    end

    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : port_bits
      wire [1:0] row = row_select[bit_index / 24];

      assign chain_selected[bit_index] = row[1] ? (row[0] ? chain_out[768 + bit_index] : chain_out[512 + bit_index])
                                                : (row[0] ? chain_out[256 + bit_index] : chain_out[bit_index]);
      assign port_next[bit_index] = empty_select[bit_index / 24] ? chain_selected[bit_index] : buffer_head[bit_index];
    end
  endgenerate

  assign port_next[256] = buffer_empty ? capture_last : buffer_head[256];

  // The data register's gate opens only when a beat is in the buffer or captured. Otherwise it
  // keeps its last beat while res_tvalid is low, where it would take the chain's bits.
  wire port_clk;

  mxu_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (!buffer_empty || capture_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk)
    if (port_free)
      res_tdata <= port_next[255:0];

  // res_tlast is a control output, so it is reset and held low with res_tvalid.
  always @(posedge clk)
    if (!rst_n || ready_block)
      res_tlast <= 1'b0;
    else if (port_free)
      res_tlast <= port_next[256] && (!buffer_empty || capture_valid);

  always @(posedge clk)
    if (!rst_n || ready_block)
      res_tvalid <= 1'b0;
    else if (port_free)
      res_tvalid <= !buffer_empty || capture_valid;

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_armed)
      assert (!(push && !take_buffer && (count == FULL_COUNT)));

endmodule
