// Weight loader writing planes and scales into the set that is not being read.
module mxu_weight_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_block,     // reset in flight anywhere
  input  wire         scan_en,

  // PORT REGISTER
  input  wire [127:0] port_data,
  input  wire [7:0]   port_scale,
  input  wire         port_last,
  input  wire         port_valid,

  // PINS
  input  wire         wgt_tvalid,
  input  wire         wgt_tlast,
  output reg          wgt_tready,

  // WEIGHT SETS
  input  wire [1:0]   set_writable,
  input  wire [1:0]   set_releasing,
  output wire         load_write,
  output wire         load_first,
  output wire         load_last,
  output wire         load_set,

  // PLANE WRITES
  output reg  [7:0]   write_enable,    // one per plane SRAM, set 0 first
  output reg  [7:0]   write_address,
  output reg  [127:0] write_data,

  // SCALE WRITES
  output wire         scale_request,
  output wire [7:0]   scale_address,
  output wire [63:0]  scale_data,
  input  wire         scale_done
);

  // QUEUE
  // Every beat passes through the queue, so the write stage selects its beat by the read
  // pointer alone.
  wire [136:0] entries [0:3];
  reg [1:0]   read_pointer;
  reg [1:0]   write_pointer;
  reg [2:0]   count;

  reg         head_last;                // last bit of the head entry, kept apart for the control logic

  wire [136:0] port_beat = {port_last, port_scale, port_data};
  wire head_valid = (count != 3'd0);
  wire [136:0] head_beat = entries[read_pointer];
  wire [127:0] head_data = head_beat[127:0];
  wire [7:0] head_scale = head_beat[135:128];

  reg        write_set;
  reg [10:0] beat;                      // beat index within the load, stops at 1024

  wire pop = head_valid && set_writable[write_set];
  wire write_set_next = write_set ^ (pop && head_last);
  wire [1:0] read_pointer_next = read_pointer + {1'b0, pop};
  wire [136:0] next_head_entry = entries[read_pointer_next];

  always @(posedge clk)
    if (port_valid && (write_pointer == read_pointer_next))
      head_last <= port_last;
    else
      head_last <= next_head_entry[136];

  genvar entry_index;

  generate
    for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : queue_entries
      wire entry_clk;
      reg [136:0] data;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (port_valid && (write_pointer == entry_index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= port_beat;

      assign entries[entry_index] = data;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (port_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {2'b00, port_valid} - {2'b00, pop};
    end

  // READY
  // After a load's last beat the sender's next beats belong to the next load. wgt_tready stays
  // high for them only while their set is writable, or is about to be released and the beats
  // of the load still being written are nearly gone, so a load streams without a gap.
  reg       pin_set;
  reg [2:0] tail_beats;                 // beats held of the load being written, once the pin is past its end

  // Every outcome of pop and of an accepted last beat is formed from registers. pop, and then
  // the pins, enter only at the last multiplexers.
  wire pin_last = wgt_tvalid && wgt_tready && wgt_tlast;
  wire ahead = (pin_set != write_set);
  wire next_set_if_pop = write_set ^ head_last;
  wire [2:0] held = count + {2'b00, port_valid};

  wire [2:0] tail_kept_if_pop = ahead ? (tail_beats - 3'd1) : tail_beats;
  wire [2:0] tail_last_if_pop = ahead ? (tail_beats - 3'd1) : held;
  wire [2:0] tail_last_if_wait = ahead ? tail_beats : (held + 3'd1);

  wire short_kept_if_pop = (pin_set == next_set_if_pop) || (tail_kept_if_pop <= 3'd2);
  wire short_kept_if_wait = (pin_set == write_set) || (tail_beats <= 3'd2);
  wire short_last_if_pop = (pin_set != next_set_if_pop) || (tail_last_if_pop <= 3'd2);
  wire short_last_if_wait = (pin_set != write_set) || (tail_last_if_wait <= 3'd2);

  // The estimate counts a beat for every cycle in which wgt_tready was high, so the queue
  // never overflows although wgt_tready reaches the sender one cycle late.
  wire room_if_pop = ({1'b0, held} + {3'b000, wgt_tready} <= 4'd4);
  wire room_if_wait = ({1'b0, held} + {3'b000, wgt_tready} <= 4'd3);

  wire open_kept_if_pop = room_if_pop && (set_writable[pin_set] || (set_releasing[pin_set] && short_kept_if_pop));
  wire open_kept_if_wait = room_if_wait && (set_writable[pin_set] || (set_releasing[pin_set] && short_kept_if_wait));
  wire open_last_if_pop = room_if_pop && (set_writable[!pin_set] || (set_releasing[!pin_set] && short_last_if_pop));
  wire open_last_if_wait = room_if_wait && (set_writable[!pin_set] || (set_releasing[!pin_set] && short_last_if_wait));

  wire open_kept = pop ? open_kept_if_pop : open_kept_if_wait;
  wire open_last = pop ? open_last_if_pop : open_last_if_wait;
  wire [2:0] tail_beats_kept = pop ? tail_kept_if_pop : tail_beats;
  wire [2:0] tail_beats_on_last = pop ? tail_last_if_pop : tail_last_if_wait;

  always @(posedge clk)
    if (!rst_n) begin
      pin_set <= 1'b0;
      tail_beats <= 3'd0;
    end else begin
      pin_set <= pin_set ^ pin_last;
      tail_beats <= pin_last ? tail_beats_on_last : tail_beats_kept;
    end

  always @(posedge clk)
    if (!rst_n || ready_block)
      wgt_tready <= 1'b0;
    else
      wgt_tready <= pin_last ? open_last : open_kept;

  // PLANE WRITES
  wire in_range = !beat[10];

  assign load_write = pop;
  assign load_first = (beat == 11'd0);
  assign load_last = head_last;
  assign load_set = write_set;

  always @(posedge clk)
    if (!rst_n) begin
      write_set <= 1'b0;
      beat <= 11'd0;
      write_enable <= 8'd0;
    end else begin
      write_set <= write_set_next;
      if (pop && head_last)
        beat <= 11'd0;
      else if (pop && in_range)
        beat <= beat + 11'd1;
      write_enable <= (pop && in_range) ? (8'd1 << {write_set, beat[1:0]}) : 8'd0;
    end

  // The write registers and the scale assembly load only while a beat waits at the head. A plane
  // or scale write takes them only after a pop, which needs one.
  wire head_clk;

  mxu_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    write_address <= beat[9:2];
    write_data <= head_data;
  end

  // SCALE ASSEMBLY
  // Eight beats fill one scale word, which moves to the staging buffer one edge later. A load
  // that ends inside a word writes it with the bytes that the word held before.
  reg [63:0] assembly;
  reg        word_done;
  reg [7:0]  word_address;

  wire take_scale = pop && in_range;

  genvar byte_index;

  generate
    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : assembly_bytes
      localparam [2:0] BYTE = byte_index;

      always @(posedge head_clk)
        if (take_scale && (beat[2:0] == BYTE))
          assembly[8*byte_index +: 8] <= head_scale;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n)
      word_done <= 1'b0;
    else
      word_done <= take_scale && ((beat[2:0] == 3'd7) || head_last);

  always @(posedge clk)
    word_address <= {write_set, beat[9:3]};

  // SCALE STAGING
  // Reads take the scale SRAM first, so up to two finished words wait here.
  wire [71:0] staging [0:1];
  reg        staging_read;
  reg        staging_write;
  reg [1:0]  staging_count;

  genvar staging_index;

  generate
    for (staging_index = 0; staging_index < 2; staging_index = staging_index + 1) begin : staging_words
      wire word_clk;
      reg [71:0] data;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_done && (staging_write == staging_index)),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        data <= {word_address, assembly};

      assign staging[staging_index] = data;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      staging_read <= 1'b0;
      staging_write <= 1'b0;
      staging_count <= 2'd0;
    end else begin
      if (word_done)
        staging_write <= !staging_write;
      if (scale_done)
        staging_read <= !staging_read;
      staging_count <= staging_count + {1'b0, word_done} - {1'b0, scale_done};
    end

  assign scale_request = (staging_count != 2'd0);
  assign scale_address = staging[staging_read][71:64];
  assign scale_data = staging[staging_read][63:0];

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert (!(word_done && !scale_done && (staging_count == 2'd2)));
      assert (!(port_valid && !pop && (count == 3'd4)));
    end

endmodule
