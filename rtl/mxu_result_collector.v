// Result collector taking the row shadow chains to the result port.
module mxu_result_collector (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ready_block,     // reset in flight anywhere

  // SHADOW CHAINS
  input  wire [1023:0] chain_out,       // eastmost shadow of row r in [256r+255:256r]
  input  wire          capture_valid,
  input  wire [1:0]    capture_row,
  input  wire          capture_last,

  // RESULT PORT
  output reg  [255:0]  res_tdata,
  output reg           res_tvalid,
  output reg           res_tlast,
  input  wire          res_tready,
  output wire          result_sent
);

  // BUFFER
  reg [256:0] entries [0:3];
  reg [1:0]   read_pointer;
  reg [1:0]   write_pointer;
  reg [2:0]   count;

  wire [256:0] incoming = {capture_last, chain_out[256*capture_row +: 256]};
  wire buffer_empty = (count == 3'd0);
  wire port_free = !res_tvalid || res_tready;
  wire take_buffer = port_free && !buffer_empty;
  wire take_incoming = port_free && buffer_empty && capture_valid;
  wire push = capture_valid && !take_incoming;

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
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (take_buffer)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b00, push} - {2'b00, take_buffer};
    end

  // PORT REGISTER
  // res_tready reaches the port register only through its load enable. The data source is
  // chosen from registers alone.
  wire [256:0] port_next = buffer_empty ? incoming : entries[read_pointer];
  wire port_next_valid = !buffer_empty || capture_valid;

  always @(posedge clk)
    if (port_free)
      {res_tlast, res_tdata} <= port_next;

  always @(posedge clk)
    if (!rst_n || ready_block)
      res_tvalid <= 1'b0;
    else if (port_free)
      res_tvalid <= port_next_valid;

  // CHECKS
  always @(posedge clk)
    if (rst_n)
      assert (!(push && !take_buffer && (count == 3'd4)));

endmodule
