// Activation queue between the port register and the issue register.
module mxu_act_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_block,  // reset in flight anywhere
  input  wire [264:0] port_beat,    // {act_tuser, act_tdata}
  input  wire         port_valid,
  input  wire         pop,
  output reg          act_tready,
  output wire         head_valid,
  output wire [264:0] head_beat
);

  // STORAGE
  reg [264:0] entries [0:3];
  reg [1:0]   read_pointer;
  reg [1:0]   write_pointer;
  reg [2:0]   count;

  wire queue_empty = (count == 3'd0);
  wire push = port_valid && !(queue_empty && pop);
  wire pop_entry = pop && !queue_empty;

  // HEAD
  // An empty queue passes the port register straight to the issue register.
  assign head_valid = !queue_empty || port_valid;
  assign head_beat = queue_empty ? port_beat : entries[read_pointer];

  always @(posedge clk)
    if (push)
      entries[write_pointer] <= port_beat;

  always @(posedge clk)
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop_entry)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b00, push} - {2'b00, pop_entry};
    end

  // READY
  // The estimate counts a beat for every cycle in which act_tready was high, so the queue
  // never overflows although act_tready reaches the sender one cycle late.
  wire [3:0] estimate = {1'b0, count} + {3'b000, port_valid} - {3'b000, pop} + {3'b000, act_tready};

  always @(posedge clk)
    if (!rst_n || ready_block)
      act_tready <= 1'b0;
    else
      act_tready <= (estimate <= 4'd3);

endmodule
