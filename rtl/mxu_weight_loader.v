// Weight loader writing planes and scales into the set that is not being read.
module mxu_weight_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ready_block,     // reset in flight anywhere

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
  input  wire [1:0]   set_opening,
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
  reg [136:0] entries [0:3];
  reg [1:0]   read_pointer;
  reg [1:0]   write_pointer;
  reg [2:0]   count;

  wire [136:0] port_beat = {port_last, port_scale, port_data};
  wire queue_empty = (count == 3'd0);
  wire head_valid = !queue_empty || port_valid;
  wire [136:0] head_beat = queue_empty ? port_beat : entries[read_pointer];
  wire [127:0] head_data = head_beat[127:0];
  wire [7:0] head_scale = head_beat[135:128];
  wire head_last = head_beat[136];

  reg        write_set;
  reg [10:0] beat;                      // beat index within the load, stops at 1024

  wire pop = head_valid && set_writable[write_set];
  wire push = port_valid && !(queue_empty && pop);
  wire pop_entry = pop && !queue_empty;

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
  // After a load's last beat the sender's next beats belong to the next load, so wgt_tready
  // stays low until that load's set is about to be writable. A load then streams without a gap.
  reg pin_set;

  wire pin_last = wgt_tvalid && wgt_tready && wgt_tlast;
  wire pin_set_next = pin_set ^ pin_last;
  wire [3:0] estimate = {1'b0, count} + {3'b000, port_valid} - {3'b000, pop} + {3'b000, wgt_tready};

  always @(posedge clk)
    if (!rst_n)
      pin_set <= 1'b0;
    else
      pin_set <= pin_set_next;

  always @(posedge clk)
    if (!rst_n || ready_block)
      wgt_tready <= 1'b0;
    else
      wgt_tready <= (estimate <= 4'd3) && set_opening[pin_set_next];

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
      if (pop) begin
        write_set <= write_set ^ head_last;
        if (head_last)
          beat <= 11'd0;
        else if (in_range)
          beat <= beat + 11'd1;
      end
      write_enable <= (pop && in_range) ? (8'd1 << {write_set, beat[1:0]}) : 8'd0;
    end

  always @(posedge clk)
    if (pop) begin
      write_address <= beat[9:2];
      write_data <= head_data;
    end

  // SCALE ASSEMBLY
  // Eight beats fill one scale word. A load that ends inside a word writes it with the
  // bytes that the word held before.
  reg [63:0] assembly;

  wire take_scale = pop && in_range;
  wire [63:0] assembly_next = (assembly & ~(64'hFF << {beat[2:0], 3'b000})) | ({56'd0, head_scale} << {beat[2:0], 3'b000});
  wire word_done = take_scale && ((beat[2:0] == 3'd7) || head_last);

  always @(posedge clk)
    if (take_scale)
      assembly <= assembly_next;

  // SCALE STAGING
  // Reads take the scale SRAM first, so up to two finished words wait here.
  reg [71:0] staging [0:1];
  reg        staging_read;
  reg        staging_write;
  reg [1:0]  staging_count;

  always @(posedge clk)
    if (word_done)
      staging[staging_write] <= {write_set, beat[9:3], assembly_next};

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
  always @(posedge clk)
    if (rst_n) begin
      assert (!(word_done && !scale_done && (staging_count == 2'd2)));
      assert (!(push && !pop_entry && (count == 3'd4)));
    end

endmodule
