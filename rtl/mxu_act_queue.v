// Activation queue between the port register and the issue register.
module mxu_act_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_block,  // reset in flight anywhere
  input  wire         scan_en,
  input  wire [264:0] port_beat,    // {act_tuser, act_tdata}
  input  wire         port_valid,
  input  wire         pop,
  output reg          act_tready,
  output wire         head_valid,
  output wire [264:0] head_beat
);

  localparam integer SELECT_COPIES = 11;   // 264 head bits, 24 per copy

  // STORAGE
  wire [264:0]            entries [0:3];
  reg [1:0]               read_pointer;
  reg [1:0]               write_pointer;
  reg [2:0]               count;
  reg                     queue_empty;
  reg [SELECT_COPIES-1:0] empty_select;  // copies of queue_empty for the head multiplexer
  reg [1:0]               read_select [0:SELECT_COPIES-1];  // copies of read_pointer for it

  // Both outcomes of the issue decision are formed from registers, and pop picks one.
  wire push = port_valid && !(queue_empty && pop);
  wire pop_entry = pop && !queue_empty;
  wire [2:0] count_if_pop = queue_empty ? 3'd0 : (count + {2'b00, port_valid} - 3'd1);
  wire [2:0] count_if_kept = count + {2'b00, port_valid};
  wire [2:0] count_next = pop ? count_if_pop : count_if_kept;
  wire empty_if_pop = queue_empty || ((count == 3'd1) && !port_valid);
  wire empty_if_kept = queue_empty && !port_valid;
  wire empty_next = pop ? empty_if_pop : empty_if_kept;

  // HEAD
  // An empty queue passes the port register straight to the issue register. The head entry's
  // configuration flag is kept in its own register for the issue decision.
  wire [1:0] read_pointer_next = pop_entry ? (read_pointer + 2'd1) : read_pointer;
  wire [264:0] next_head_entry = entries[read_pointer_next];
  reg entry_config;

  always @(posedge clk)
    if (push && (write_pointer == read_pointer_next))
      entry_config <= port_beat[264];
    else
      entry_config <= next_head_entry[264];

  assign head_valid = !queue_empty || port_valid;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 264; bit_index = bit_index + 1) begin : head_bits
      assign head_beat[bit_index] = empty_select[bit_index / 24] ? port_beat[bit_index] : entries[read_select[bit_index / 24]][bit_index];
    end
  endgenerate

  assign head_beat[264] = queue_empty ? port_beat[264] : entry_config;

  // An entry's gate opens with any beat at the port while the write pointer names it, and push
  // still selects the load, because pop comes too late for the gate.
  genvar entry_index;

  generate
    for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : queue_entries
      wire entry_clk;
      reg [264:0] data;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_valid && (write_pointer == entry_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        if (push)
          data <= port_beat;

      assign entries[entry_index] = data;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      queue_empty <= 1'b1;
      empty_select <= {SELECT_COPIES{1'b1}};
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop_entry)
        read_pointer <= read_pointer + 2'd1;
      count <= count_next;
      queue_empty <= empty_next;
      empty_select <= {SELECT_COPIES{empty_next}};
    end

  genvar copy;

  generate
    for (copy = 0; copy < SELECT_COPIES; copy = copy + 1) begin : select_copies
      always @(posedge clk)
        if (!rst_n)
          read_select[copy] <= 2'd0;
        else
          read_select[copy] <= read_pointer_next;
    end
  endgenerate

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
