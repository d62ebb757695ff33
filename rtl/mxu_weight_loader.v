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
  output wire         scale_merge,     // the request reads the word back instead of writing it
  output wire [7:0]   scale_address,
  output wire [63:0]  scale_data,
  input  wire         scale_done,
  input  wire         merge_ready,
  input  wire [63:0]  merge_data,
  output wire [1:0]   scale_busy       // per set, words that are still unwritten after this cycle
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

  // A beat that finishes a scale word waits while the staging buffer could not take that word,
  // because reads may hold the scale port for any number of cycles.
  wire in_range = !beat[10];
  wire finishes_word = in_range && ((beat[2:0] == 3'd7) || head_last);
  wire scale_room;

  wire pop = head_valid && set_writable[write_set] && (scale_room || !finishes_word);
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
  // Eight beats fill one scale word. A load that ends inside a word leaves the word's later
  // bytes to the set's older contents, so that word is read back and merged before its write.
  reg [63:0] assembly;
  reg        word_done;
  reg        word_partial;
  reg [2:0]  word_last_byte;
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
      word_done <= take_scale && finishes_word;

  always @(posedge clk) begin
    word_partial <= head_last && (beat[2:0] != 3'd7);
    word_last_byte <= beat[2:0];
    word_address <= {write_set, beat[9:3]};
  end

  // SCALE STAGING
  // Reads take the scale SRAM first. A finished word is written at once when the port and the
  // buffer are free, and otherwise waits here in order. A word to be merged reads its old
  // contents when it reaches the head, and is written after the merge.
  wire [75:0] staging [0:1];            // merge flag, last new byte, address, word
  reg        staging_read;
  reg        staging_write;
  reg [1:0]  staging_count;
  reg        merge_wait;

  wire head_staged = (staging_count != 2'd0);
  wire [75:0] staging_head = staging[staging_read];
  wire head_merge = staging_head[75];
  wire direct = !head_staged && word_done && !word_partial;

  wire staging_pop = scale_done && !scale_merge && head_staged;
  wire staging_push = word_done && !(scale_done && direct);

  genvar staging_index;

  generate
    for (staging_index = 0; staging_index < 2; staging_index = staging_index + 1) begin : staging_words
      wire word_clk;
      wire merge_here = merge_ready && (staging_read == staging_index);
      reg [75:0] data;
      reg [63:0] merged;
      integer merge_byte;

      mxu_clock_gate u_gate (
        .clk         (clk),
        .enable      ((staging_push && (staging_write == staging_index)) || merge_here),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(*)
        for (merge_byte = 0; merge_byte < 8; merge_byte = merge_byte + 1)
          merged[8*merge_byte +: 8] = (merge_byte <= data[74:72]) ? data[8*merge_byte +: 8]
                                                                  : merge_data[8*merge_byte +: 8];

      always @(posedge word_clk)
        if (merge_here)
          data <= {1'b0, data[74:64], merged};
        else
          data <= {word_partial, word_last_byte, word_address, assembly};

      assign staging[staging_index] = data;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      staging_read <= 1'b0;
      staging_write <= 1'b0;
      staging_count <= 2'd0;
      merge_wait <= 1'b0;
    end else begin
      if (staging_push)
        staging_write <= !staging_write;
      if (staging_pop)
        staging_read <= !staging_read;
      staging_count <= staging_count + {1'b0, staging_push} - {1'b0, staging_pop};
      if (scale_done && scale_merge)
        merge_wait <= 1'b1;
      else if (merge_ready)
        merge_wait <= 1'b0;
    end

  // A word finished in the next cycle must find a staging word free even if nothing is written.
  assign scale_room = ({1'b0, staging_count} + {2'b00, word_done} <= 3'd1);

  assign scale_request = head_staged ? !(head_merge && merge_wait) : direct;
  assign scale_merge = head_staged && head_merge;
  assign scale_address = head_staged ? staging_head[71:64] : word_address;
  assign scale_data = head_staged ? staging_head[63:0] : assembly;

  // SET BUSY
  // A set is not read while one of its scale words waits here, so a read never meets an
  // unwritten word.
  wire [1:0] entry_valid;
  wire [1:0] entry_left;

  generate
    for (staging_index = 0; staging_index < 2; staging_index = staging_index + 1) begin : staging_sets
      assign entry_valid[staging_index] = (staging_count == 2'd2)
                                       || ((staging_count == 2'd1) && (staging_read == staging_index));
      assign entry_left[staging_index] = entry_valid[staging_index]
                                      && !(staging_pop && (staging_read == staging_index));
    end
  endgenerate

  wire word_left = word_done && !(scale_done && direct);

  genvar set_index;

  generate
    for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : set_busy
      assign scale_busy[set_index] = (entry_left[0] && (staging[0][71] == set_index))
                                  || (entry_left[1] && (staging[1][71] == set_index))
                                  || (word_left && (word_address[7] == set_index));
    end
  endgenerate

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert (!(staging_push && !staging_pop && (staging_count == 2'd2)));
      assert (!(merge_ready && !(head_staged && head_merge && merge_wait)));
      assert (!(port_valid && !pop && (count == 3'd4)));
    end

endmodule
