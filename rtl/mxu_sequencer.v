// Issue, weight read schedule, set arbiter, shadow unload and tile clock enables.
`include "mxu_params.vh"

module mxu_sequencer #(
  parameter integer CREDITS = 17       // result buffer entries and the port register, set by the top
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   row_rst_n,
  input  wire         scan_en,

  // QUEUE HEAD
  input  wire         head_valid,
  input  wire [264:0] head_beat,
  output wire         pop,

  // PENDING CONFIGURATION
  input  wire [1:0]   pending_act_format,
  input  wire [1:0]   pending_weight_format,
  input  wire [5:0]   pending_last_block,
  input  wire         pending_single_block,
  input  wire         pending_set,
  output wire         config_take,

  // ISSUE REGISTER
  output reg  [255:0] issue_data,
  output reg  [7:0]   issue_scale,
  output reg          issue_valid,
  output reg  [2:0]   issue_token,
  output reg          issue_first,
  output reg          issue_last,
  output reg          issue_wswap,
  output reg  [1:0]   issue_format,

  // READ LAUNCH
  output reg          read_valid,
  output reg          read_set,
  output reg  [1:0]   read_format,
  output reg  [5:0]   read_block,
  output reg  [2:0]   read_slot,
  output reg          read_restart,

  // WEIGHT SETS
  input  wire         load_write,
  input  wire         load_first,
  input  wire         load_last,
  input  wire         load_set,
  input  wire [1:0]   scale_busy,
  output wire [1:0]   set_writable,
  output wire [1:0]   set_releasing,   // in use, and released within about two slots

  // UNLOAD
  input  wire         result_sent,
  output reg  [3:0]   res_shift,
  output reg          unload_valid,
  output reg  [1:0]   unload_row,
  output reg          unload_last,

  // TILE CLOCKS
  output reg  [15:0]  tile_enable
);

  localparam integer PRODUCTS = `MXU_PRODUCTS;

  // A block takes two cycles at 16 products, which this sequencer does not schedule.
  generate
    if (PRODUCTS != 32) begin : products_check
      mxu_sequencer_needs_32_products unsupported_products ();
    end
  endgenerate

  localparam [1:0] SET_EMPTY = 2'd0;
  localparam [1:0] SET_LOADING = 2'd1;
  localparam [1:0] SET_FULL = 2'd2;
  localparam [1:0] SET_IN_USE = 2'd3;

  localparam integer CREDIT_BITS = $clog2(CREDITS + 1);
  localparam [3:0] UNLOAD_DELAY = 4'd13;     // copy issue to first unload decision, less one
  localparam [4:0] ACTIVITY_EDGES = 5'd17;   // issue register to accumulator write, with margin
  localparam [2:0] LANDING_EDGES = 3'd6;     // read launch to tile next register, with margin
  localparam [2:0] RELEASE_LEAD = 3'd2;      // issue slots by which a release is foreseen
  localparam [4:0] LAST_REMAINING = 5'd14;   // undecided beats that still leave before a copy lands

  // GROUP STATE
  reg       in_group;
  reg [5:0] block;
  reg [2:0] token;
  reg [5:0] group_last_block;
  reg       block_is_last;                   // block == group_last_block
  reg       block_before_last;               // block + 1 == group_last_block
  reg [1:0] group_act_format;
  reg [1:0] group_weight_format;
  reg       group_set;
  reg       copy_pending;

  // PREFETCH TAG
  // Settings with which the next group's block 0 has been read or is being read.
  reg       tag_valid;
  reg       tag_set;
  reg [1:0] tag_format;

  // SET ARBITER
  reg [1:0] set_state [0:1];

  // UNLOAD STATE
  reg [4:0] unload_remaining;
  reg [3:0] unload_beat;
  reg       unload_waiting;
  reg [3:0] unload_countdown;
  reg [CREDIT_BITS-1:0] credits;

  // HEAD
  wire        head_config = head_beat[264];
  wire [7:0]  head_scale = head_beat[263:256];
  wire [255:0] head_data = head_beat[255:0];

  // READ BURST
  // The burst is done when its last slot has been launched before this edge.
  reg burst_done;

  wire [2:0] burst_last_slot = (read_format == 2'd3) ? 3'd3 : 3'd7;

  // A full set is read only once its last scale word is written.
  wire pending_set_readable = ((set_state[pending_set] == SET_FULL) || (set_state[pending_set] == SET_IN_USE))
                           && !scale_busy[pending_set];

  // RESULT HOLD
  // A copy is committed only when every beat still in the shadows has a free collector
  // entry waiting, because res_tready may fall after the copy is issued, and when those
  // beats leave the shadows before the copy lands there.
  reg hold_ok;

  // ISSUE DECISION
  wire tag_match = tag_valid && (tag_set == pending_set) && (tag_format == pending_weight_format);
  wire group_ready = tag_match && burst_done && (hold_ok || !copy_pending);
  wire token_ready = in_group ? ((token != 3'd0) || burst_done) : group_ready;

  wire issue = head_valid && !head_config && token_ready;
  wire group_start = issue && !in_group;
  wire copy_issue = copy_pending && hold_ok;

  assign config_take = head_valid && head_config;
  assign pop = issue || config_take;

  wire issue_token0 = !in_group || (token == 3'd0);
  wire issue_block_last = in_group ? block_is_last : pending_single_block;
  wire [5:0] issue_block = in_group ? block : 6'd0;
  wire issue_set = in_group ? group_set : pending_set;
  wire [1:0] issue_weight_format = in_group ? group_weight_format : pending_weight_format;

  // READ STARTS
  // Block b+1 is read from the edge at which token 0 of block b issues, never earlier. The
  // next group's block 0 follows token 0 of the last block, or starts at once between groups.
  // Both starts are formed for either outcome of the issue decision, which then selects one.
  wire burst_if_issue = issue_token0 && !issue_block_last;
  wire prefetch_if_issue = in_group ? (block_is_last && !tag_match) : pending_single_block;
  wire prefetch_if_wait = in_group ? (block_is_last && (token != 3'd0) && !tag_match) : !tag_match;

  wire group_burst = issue && burst_if_issue;
  wire prefetch_start = pending_set_readable && (issue ? prefetch_if_issue : prefetch_if_wait);

  always @(posedge clk)
    if (!rst_n)
      burst_done <= 1'b1;
    else if (group_burst || prefetch_start)
      burst_done <= 1'b0;
    else if (!burst_done)
      burst_done <= (read_slot + 3'd1 == burst_last_slot);

  always @(posedge clk)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_restart <= 1'b0;
      read_slot <= 3'd0;
    end else if (group_burst) begin
      read_valid <= 1'b1;
      read_restart <= 1'b0;
      read_slot <= 3'd0;
    end else if (prefetch_start) begin
      read_valid <= 1'b1;
      read_restart <= tag_valid && !group_start;
      read_slot <= 3'd0;
    end else if (!burst_done) begin
      read_restart <= 1'b0;
      read_slot <= read_slot + 3'd1;
    end else begin
      read_valid <= 1'b0;
      read_restart <= 1'b0;
    end

  always @(posedge clk)
    if (group_burst) begin
      read_set <= issue_set;
      read_format <= issue_weight_format;
      read_block <= issue_block + 6'd1;
    end else if (prefetch_start) begin
      read_set <= pending_set;
      read_format <= pending_weight_format;
      read_block <= 6'd0;
    end

  always @(posedge clk)
    if (!rst_n)
      tag_valid <= 1'b0;
    else if (prefetch_start)
      tag_valid <= 1'b1;
    else if (group_start)
      tag_valid <= 1'b0;

  always @(posedge clk)
    if (prefetch_start) begin
      tag_set <= pending_set;
      tag_format <= pending_weight_format;
    end

  // ISSUE REGISTER
  // The data fields load while a beat waits at the queue head, which every issue needs. They are
  // read only with issue_valid.
  wire issue_clk;

  mxu_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    issue_data <= head_data;
    issue_scale <= head_scale;
    issue_token <= in_group ? token : 3'd0;
    issue_first <= !in_group || (block == 6'd0);
    issue_wswap <= issue_token0;
    issue_format <= in_group ? group_act_format : pending_act_format;
  end

  always @(posedge clk)
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_last <= copy_issue;
    end

  // GROUP COUNTERS
  always @(posedge clk)
    if (!rst_n) begin
      in_group <= 1'b0;
      block <= 6'd0;
      token <= 3'd0;
      block_is_last <= 1'b0;
      block_before_last <= 1'b0;
      copy_pending <= 1'b0;
    end else begin
      if (group_start) begin
        in_group <= 1'b1;
        block <= 6'd0;
        token <= 3'd1;
        block_is_last <= pending_single_block;
        block_before_last <= (pending_last_block == 6'd1);
      end else if (issue) begin
        token <= token + 3'd1;
        if (token == 3'd7) begin
          if (block_is_last) begin
            in_group <= 1'b0;
          end else begin
            block <= block + 6'd1;
            block_is_last <= block_before_last;
            block_before_last <= (block + 6'd2 == group_last_block);
          end
        end
      end

      if (issue && in_group && (token == 3'd7) && block_is_last)
        copy_pending <= 1'b1;
      else if (copy_issue)
        copy_pending <= 1'b0;
    end

  always @(posedge clk)
    if (group_start) begin
      group_last_block <= pending_last_block;
      group_act_format <= pending_act_format;
      group_weight_format <= pending_weight_format;
      group_set <= pending_set;
    end

  // SET ARBITER
  // A set in use is released when the next group's first read of the other set is launched,
  // which follows its own last read, so that a load has the full window of the groups on the
  // other set.
  wire release_soon = !in_group
                   || block_is_last
                   || (block_before_last && ({1'b0, token} >= 4'd8 - {1'b0, RELEASE_LEAD}));

  genvar set_index;

  generate
    for (set_index = 0; set_index < 2; set_index = set_index + 1) begin : sets
      // The other set may still be loading, from beats that the loader already holds.
      wire other_readable = (set_state[1 - set_index] == SET_FULL) || (set_state[1 - set_index] == SET_LOADING);
      wire load_here = load_write && (load_set == set_index);

      assign set_writable[set_index] = (set_state[set_index] == SET_EMPTY) || (set_state[set_index] == SET_LOADING);
      assign set_releasing[set_index] = (set_state[set_index] == SET_IN_USE) && (pending_set != set_index) && other_readable && release_soon;

      always @(posedge clk)
        if (!rst_n)
          set_state[set_index] <= SET_EMPTY;
        else if (load_here && load_last)
          set_state[set_index] <= SET_FULL;
        else if (load_here && load_first)
          set_state[set_index] <= SET_LOADING;
        else if (group_start && (pending_set == set_index))
          set_state[set_index] <= SET_IN_USE;
        else if (prefetch_start && (pending_set != set_index) && (set_state[set_index] == SET_IN_USE))
          set_state[set_index] <= SET_EMPTY;
    end
  endgenerate

  // UNLOAD
  // Beat c of a group is taken from row c/4. The shift lands two edges after its register
  // is set (one register inside the tile), in the same edge as the collector's capture, which
  // follows unload_valid by one more register.
  wire unload_start = (unload_remaining == 5'd0) && unload_waiting && (unload_countdown == 4'd0);
  wire decide = (credits != {CREDIT_BITS{1'b0}}) && ((unload_remaining != 5'd0) || unload_start);
  wire [3:0] decide_beat = unload_start ? 4'd0 : unload_beat;
  wire [1:0] decide_row = decide_beat[3:2];
  wire decide_shift = decide && (decide_beat[1:0] != 2'd3);

  always @(posedge clk)
    if (!rst_n) begin
      res_shift <= 4'b0000;
      unload_valid <= 1'b0;
    end else begin
      res_shift <= decide_shift ? (4'b0001 << decide_row) : 4'b0000;
      unload_valid <= decide;
    end

  always @(posedge clk) begin
    unload_row <= decide_row;
    unload_last <= (decide_beat == 4'd15);
  end

  wire [4:0] remaining_next = (decide && unload_start) ? 5'd15
                             : (decide ? (unload_remaining - 5'd1) : unload_remaining);
  wire waiting_next = copy_issue || (unload_waiting && !(decide && unload_start));

  // Both outcomes of result_sent are formed first, because res_tready comes from the east
  // edge and may only pick one of them.
  wire [CREDIT_BITS-1:0] credits_kept = credits - {{(CREDIT_BITS-1){1'b0}}, decide};
  wire [CREDIT_BITS-1:0] credits_returned = credits_kept + {{(CREDIT_BITS-1){1'b0}}, 1'b1};
  wire hold_in_time = !waiting_next && (remaining_next <= LAST_REMAINING);
  wire hold_if_kept = hold_in_time && ({{(CREDIT_BITS){1'b0}}, remaining_next} <= {5'd0, credits_kept});
  wire hold_if_returned = hold_in_time && ({{(CREDIT_BITS){1'b0}}, remaining_next} <= {5'd0, credits_returned});

  always @(posedge clk)
    if (!rst_n) begin
      unload_remaining <= 5'd0;
      unload_beat <= 4'd0;
      unload_waiting <= 1'b0;
      unload_countdown <= 4'd0;
      credits <= CREDITS;
      hold_ok <= 1'b1;
    end else begin
      unload_remaining <= remaining_next;
      if (decide && unload_start)
        unload_beat <= 4'd1;
      else if (decide)
        unload_beat <= unload_beat + 4'd1;

      unload_waiting <= waiting_next;

      if (copy_issue)
        unload_countdown <= UNLOAD_DELAY;
      else if (unload_countdown != 4'd0)
        unload_countdown <= unload_countdown - 4'd1;

      credits <= result_sent ? credits_returned : credits_kept;
      hold_ok <= result_sent ? hold_if_returned : hold_if_kept;
    end

  // TILE CLOCK ENABLES
  // Each gate opens for the slots in flight, the weight slots landing, the shifts of its row,
  // and through reset until the row reset register has been released.
  reg [4:0] activity_count;
  reg [2:0] landing_count;
  reg [1:0] shift_count [0:3];

  wire [4:0] activity_next = (issue_valid || issue_last) ? ACTIVITY_EDGES
                           : (activity_count - {4'b0000, (activity_count != 5'd0)});
  wire [2:0] landing_next = read_valid ? LANDING_EDGES
                          : (landing_count - {2'b00, (landing_count != 3'd0)});

  always @(posedge clk)
    if (!rst_n) begin
      activity_count <= 5'd0;
      landing_count <= 3'd0;
    end else begin
      activity_count <= activity_next;
      landing_count <= landing_next;
    end

  genvar row_index;
  genvar column_index;

  generate
    for (row_index = 0; row_index < 4; row_index = row_index + 1) begin : rows
      wire shift_next_row = decide_shift && (decide_row == row_index);
      wire [1:0] shift_count_next = shift_next_row ? 2'd2
                                  : (shift_count[row_index] - {1'b0, (shift_count[row_index] != 2'd0)});
      wire row_enable = (activity_next != 5'd0) || (landing_next != 3'd0) || (shift_count_next != 2'd0);

      always @(posedge clk)
        if (!rst_n)
          shift_count[row_index] <= 2'd0;
        else
          shift_count[row_index] <= shift_count_next;

      for (column_index = 0; column_index < 4; column_index = column_index + 1) begin : columns
        always @(posedge clk)
          if (!rst_n || !row_rst_n[row_index])
            tile_enable[4 * row_index + column_index] <= 1'b1;
          else
            tile_enable[4 * row_index + column_index] <= row_enable;
      end
    end
  endgenerate

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  // A copy lands 15 edges after its issue register, and a beat leaves its shadow two edges
  // after its decision, so every beat of the group before must be decided two edges ahead.
  reg [13:0] copy_flight;

  always @(posedge clk)
    if (!rst_n)
      copy_flight <= 14'd0;
    else
      copy_flight <= {copy_flight[12:0], copy_issue};

  always @(posedge clk)
    if (rst_n && checks_armed) begin
      assert (!(unload_waiting && (unload_countdown == 4'd0) && (unload_remaining != 5'd0)));
      assert (!(group_burst && prefetch_start));
      assert (credits + result_sent <= CREDITS + decide);
      assert (!(copy_issue && unload_waiting));
      assert (!(copy_flight[13] && (unload_remaining != 5'd0)));
    end

endmodule
