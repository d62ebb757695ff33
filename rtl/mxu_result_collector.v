// Result collector taking the row shadow chains to the result port.
module mxu_result_collector (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ready_block,     // reset in flight anywhere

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
  reg [256:0]             entries [0:3];
  reg [1:0]               read_pointer;
  reg [1:0]               write_pointer;
  reg [2:0]               count;
  reg                     buffer_empty;
  reg [SELECT_COPIES-1:0] empty_select;                     // copies of buffer_empty
  reg [1:0]               read_select [0:SELECT_COPIES-1];  // copies of read_pointer

  wire [255:0] chain_selected;
  wire [256:0] incoming = {capture_last, chain_selected};
  // Both outcomes of the port handshake are formed from registers, and res_tready picks one.
  wire port_free = !res_tvalid || res_tready;
  wire take_buffer = port_free && !buffer_empty;
  wire take_incoming = port_free && buffer_empty && capture_valid;
  wire push = capture_valid && !take_incoming;
  wire [2:0] count_if_free = buffer_empty ? 3'd0 : (count + {2'b00, capture_valid} - 3'd1);
  wire [2:0] count_if_held = count + {2'b00, capture_valid};
  wire [2:0] count_next = port_free ? count_if_free : count_if_held;
  wire empty_if_free = buffer_empty || ((count == 3'd1) && !capture_valid);
  wire empty_if_held = buffer_empty && !capture_valid;
  wire empty_next = port_free ? empty_if_free : empty_if_held;
  wire [1:0] read_pointer_next = take_buffer ? (read_pointer + 2'd1) : read_pointer;

  assign result_sent = res_tvalid && res_tready;

  // Every capture is written at the write pointer, which moves only when the beat stays in
  // the buffer. This keeps res_tready away from the entries' load enables.
  always @(posedge clk)
    if (capture_valid)
      entries[write_pointer] <= incoming;

  always @(posedge clk)
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      buffer_empty <= 1'b1;
      empty_select <= {SELECT_COPIES{1'b1}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      read_pointer <= read_pointer_next;
      count <= count_next;
      buffer_empty <= empty_next;
      empty_select <= {SELECT_COPIES{empty_next}};
    end

  genvar copy;

  generate
    for (copy = 0; copy < SELECT_COPIES; copy = copy + 1) begin : select_copies
      always @(posedge clk)
        row_select[copy] <= unload_row;

      always @(posedge clk)
        if (!rst_n)
          read_select[copy] <= 2'd0;
        else
          read_select[copy] <= read_pointer_next;
    end
  endgenerate

  // PORT REGISTER
  // res_tready reaches the port register only through its load enable. The data source is
  // chosen from registers alone.
  wire [256:0] port_next;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : port_bits
      assign chain_selected[bit_index] = chain_out[256*row_select[bit_index / 24] + bit_index];
      assign port_next[bit_index] = empty_select[bit_index / 24] ? chain_selected[bit_index] : entries[read_select[bit_index / 24]][bit_index];
    end
  endgenerate

  assign port_next[256] = buffer_empty ? capture_last : entries[read_pointer][256];

  always @(posedge clk)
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
      assert (!(push && !take_buffer && (count == 3'd4)));

endmodule
