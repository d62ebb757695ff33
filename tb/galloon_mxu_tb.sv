`timescale 1ns/1ps

`include "mxu_params.vh"

// The reference and the stream drivers sit in a class, because the simulator inlines module tasks
// and functions at every call and the reference would grow past what a compiler takes.
package galloon_mxu_bench;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_EDGE = 1;

  localparam int SET_EMPTY = 0;
  localparam int SET_FULL = 1;
  localparam int SET_IN_USE = 2;

  localparam int STORE_BEATS = 32768;
  localparam int MAX_LOADS = 64;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int RESULT_BEATS = 16;            // per group, one per cycle at the port
  localparam int MAX_ERRORS = 5;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;

  // The exact sum lives on a grid of 2^-280, wide enough for every operand (2^-272 to 2^557).
  localparam int GRID = 280;
  typedef logic signed [575:0] wide_t;
  typedef logic [575:0] magnitude_t;

  typedef struct packed {
    logic last;
    logic [255:0] data;
    int stall;
    int group;
    int channel;
  } result_t;

  typedef struct packed {
    logic [8:0] user;
    logic [255:0] data;
    int gap;
    int tag;
    int mark;
    int release_number;
    int drop_offset;
    int drop_length;
  } act_item_t;

  typedef struct packed {
    logic last;
    logic [7:0] user;
    logic [127:0] data;
    int gap;
    int wait_tag;
    int after_tag;
  } wgt_item_t;

  class bench;

    string test_name;
    int error_count;
    int cycle;                     // edges so far; cycle n follows edge n

    // RANDOM NUMBERS

    // Own generator, so that a seed gives the same stimulus in every simulator.
    logic [63:0] random_state;

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(int limit);
      return int'(random32() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [255:0] random256();
      logic [255:0] value;
      for (int word = 0; word < 8; word++)
        value[32*word +: 32] = random32();
      return value;
    endfunction

    // ERRORS

    function void fail(string message);
      error_count++;
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      if (error_count >= MAX_ERRORS) begin
        $display("BENCH FAIL [%s] stopped after %0d errors", test_name, error_count);
        $finish;
      end
    endfunction

    // ELEMENT DECODE

    // value = significand x 2^(shift - 9)
    int element_significand [4][256];
    int element_shift [4][256];
    bit element_nan [4][256];
    bit element_subnormal [4][256];

    function int exponent_bits(int format);
      case (format)
        0: return 4;
        1: return 3;
        default: return 2;
      endcase
    endfunction

    function int mantissa_bits(int format);
      case (format)
        0: return 3;
        1: return 2;
        2: return 3;
        default: return 1;
      endcase
    endfunction

    function void build_decode_tables();
      int exponent_width;
      int mantissa_width;
      int width;
      int sign;
      int exponent;
      int mantissa;
      int bias;
      int significand;
      int power;

      for (int format = 0; format < 4; format++) begin
        exponent_width = exponent_bits(format);
        mantissa_width = mantissa_bits(format);
        width = 1 + exponent_width + mantissa_width;
        bias = (1 << (exponent_width - 1)) - 1;
        for (int code = 0; code < 256; code++) begin
          sign = (code >> (width - 1)) & 1;
          exponent = (code >> mantissa_width) & ((1 << exponent_width) - 1);
          mantissa = code & ((1 << mantissa_width) - 1);
          if (exponent == 0) begin
            significand = mantissa;
            power = 1 - bias - mantissa_width;
          end else begin
            significand = (1 << mantissa_width) + mantissa;
            power = exponent - bias - mantissa_width;
          end
          element_significand[format][code] = sign != 0 ? -significand : significand;
          element_shift[format][code] = power + 9;
          element_nan[format][code] = (format == 0) && ((code & 127) == 127);
          element_subnormal[format][code] = (exponent == 0) && (mantissa != 0);
        end
      end
    endfunction

    // FP32 ACCUMULATION

    int count_flushed;
    int count_infinite;
    int count_min_normal;
    int count_ties;

    function int leading_one(magnitude_t value);
      for (int word = 8; word >= 0; word--)
        if (value[64*word +: 64] != 0)
          for (int position = 63; position >= 0; position--)
            if (value[64*word + position])
              return 64*word + position;
      return -1;
    endfunction

    // one RNE add, tininess after rounding
    function logic [31:0] add_block(logic [31:0] accumulator, longint sum, int scale_sum);
      wide_t total;
      wide_t term;
      magnitude_t magnitude;
      magnitude_t rounded;
      magnitude_t remainder;
      magnitude_t half;
      bit negative;
      int top;
      int shift;
      int exponent;

      if (accumulator[30:23] == 8'hFF)
        return accumulator;

      total = '0;
      if (accumulator[30:23] != 0) begin
        term = wide_t'({1'b1, accumulator[22:0]});
        term = term <<< (int'(accumulator[30:23]) + GRID - 150);
        total = accumulator[31] ? -term : term;
      end
      term = wide_t'(sum);
      term = term <<< (scale_sum - 272 + GRID);
      total = total + term;

      if (total == 0)
        return 32'h00000000;

      negative = total < 0;
      magnitude = negative ? magnitude_t'(-total) : magnitude_t'(total);
      top = leading_one(magnitude);

      if (top > 23) begin
        shift = top - 23;
        rounded = magnitude >> shift;
        remainder = magnitude - (rounded << shift);
        half = magnitude_t'(1) << (shift - 1);
        if (remainder == half)
          count_ties++;
        if (remainder > half || (remainder == half && rounded[0]))
          rounded = rounded + 1;
        if (rounded[24]) begin
          rounded = rounded >> 1;
          shift++;
        end
        exponent = shift + 23 - GRID;
      end else begin
        rounded = magnitude;
        exponent = top - GRID;
      end

      if (exponent < -126) begin
        count_flushed++;
        return {negative, 31'b0};
      end
      if (exponent > 127) begin
        count_infinite++;
        return {negative, 8'hFF, 23'b0};
      end
      if (exponent == -126)
        count_min_normal++;
      return {negative, 8'(exponent + 127), rounded[22:0]};
    endfunction

    function void check_reference_value(string name, logic [31:0] accumulator, longint sum, int scale_sum,
                                        logic [31:0] expected_value);
      logic [31:0] result;
      result = add_block(accumulator, sum, scale_sum);
      if (result !== expected_value)
        fail($sformatf("reference gives %h for %s, expected %h", result, name, expected_value));
    endfunction

    // hand-worked values
    function void check_reference();
      check_reference_value("1 + 1", 32'h3F800000, 64'd262144, 254, 32'h40000000);
      check_reference_value("-1 + 1", 32'hBF800000, 64'd262144, 254, 32'h00000000);
      check_reference_value("2^-126 - 2^-150", 32'h00000000, 64'd16777215, 122, 32'h00000000);
      check_reference_value("-(2^-126 - 2^-150)", 32'h00000000, -64'd16777215, 122, 32'h80000000);
      check_reference_value("2^-126", 32'h00000000, 64'd16777216, 122, 32'h00800000);
      check_reference_value("64 + 2^-17", 32'h42800000, 64'd2, 254, 32'h42800001);
      check_reference_value("64 + 2^-18", 32'h42800000, 64'd1, 254, 32'h42800000);
      check_reference_value("max + half ulp", 32'h7F7FFFFF, 64'd1, 375, 32'h7F800000);
      check_reference_value("max + quarter ulp", 32'h7F7FFFFF, 64'd1, 374, 32'h7F7FFFFF);
      check_reference_value("-inf + 1", 32'hFF800000, 64'd262144, 254, 32'hFF800000);
      check_reference_value("-0 + 0", 32'h80000000, 64'd0, 254, 32'h00000000);
      count_flushed = 0;
      count_infinite = 0;
      count_min_normal = 0;
      count_ties = 0;
    endfunction

    // REFERENCE MODEL STATE

    // loads since reset, {wgt_tuser, wgt_tdata}
    logic [135:0] weight_store [0:STORE_BEATS-1];
    int store_top;
    int load_base [0:MAX_LOADS-1];
    int load_length [0:MAX_LOADS-1];
    int load_count;
    int load_beats_open;
    int loads_taken;
    int set_state [2];
    int set_load [2];              // load that the set holds
    int previous_set;

    int pending_act_format;
    int pending_wgt_format;
    int pending_blocks;
    int pending_set;

    bit group_active;
    int group_beat;
    int group_blocks;
    int group_act_format;
    int group_wgt_format;
    int group_set;
    int group_load;
    int group_number;

    logic [31:0] accumulator [16][8];
    bit accumulator_nan [16][8];
    int weight_value [16][64][32];
    int weight_shift [16][64][32];
    bit weight_nan [16][64];
    logic [7:0] weight_scale [16][64];

    int count_nan_elements;
    int count_subnormal_elements;
    int count_scale_nan;
    int count_scale_zero;
    int count_nan_results;

    result_t expected [$];

    // A load into set s may be taken only after a packet that moves the groups away from s,
    // sent while a run on s was going. load_release maps a load to that packet's number.
    int load_release [int];
    int release_count;

    function void reset_model();
      store_top = 0;
      load_count = 0;
      load_beats_open = 0;
      loads_taken = 0;
      set_state = '{SET_EMPTY, SET_EMPTY};
      previous_set = -1;
      pending_act_format = 0;
      pending_wgt_format = 0;
      pending_blocks = 1;
      pending_set = 0;
      group_active = 0;
      group_beat = 0;
      expected.delete();
      load_release.delete();
      release_count = 0;
    endfunction

    // LOAD ASSEMBLY

    function void model_weight_beat(logic last, logic [7:0] user, logic [127:0] data);
      if (load_beats_open == 0) begin
        if (load_count >= MAX_LOADS)
          $fatal(1, "bench: more than %0d loads", MAX_LOADS);
        load_base[load_count] = store_top;
        load_length[load_count] = 0;
      end
      if (load_length[load_count] < 1024) begin
        if (store_top >= STORE_BEATS)
          $fatal(1, "bench: weight store full");
        weight_store[store_top] = {user, data};
        store_top++;
        load_length[load_count]++;
      end
      load_beats_open++;
      if (last) begin
        load_count++;
        load_beats_open = 0;
        take_loads();
      end
    endfunction

    // WEIGHT SETS

    // A load is taken as soon as its set is empty, as if the weight stream ran ahead of the
    // activations. The runs keep to that, because the outcome of a reversed set switch depends on it.
    function void take_loads();
      int set;
      while (loads_taken < load_count && set_state[loads_taken % 2] == SET_EMPTY) begin
        set = loads_taken % 2;
        set_load[set] = loads_taken;
        set_state[set] = SET_FULL;
        loads_taken++;
      end
    endfunction

    // Reads of a full set for the next group release the set in use, even if a later packet
    // selects that set again.
    function void begin_reads(int set);
      if (set_state[set] != SET_EMPTY && set_state[1 - set] == SET_IN_USE) begin
        set_state[1 - set] = SET_EMPTY;
        take_loads();
      end
    endfunction

    // A beat that the load did not carry keeps what the set's older loads wrote, scale included.
    // Loads alternate between the sets, so load n - 2 is the one before load n in its set.
    function logic [135:0] load_beat(int load, int beat);
      for (int older = load; older >= 0; older -= 2)
        if (beat < load_length[older])
          return weight_store[load_base[older] + beat];
      $fatal(1, "bench: group reads beat %0d of set %0d, which no load since reset has written", beat, load % 2);
    endfunction

    // GROUP START

    function void fetch_weights();
      logic [135:0] low;
      logic [135:0] high;
      logic [7:0] code;
      int word;
      int beat;

      for (int channel = 0; channel < 16; channel++) begin
        for (int block = 0; block < group_blocks; block++) begin
          if (group_wgt_format == 3) begin
            word = 4 * block + channel % 4;
            low = load_beat(group_load, 4 * word + channel / 4);
            high = '0;
          end else begin
            word = 8 * block + channel % 8;
            beat = 4 * word + 2 * (channel / 8);
            low = load_beat(group_load, beat);
            high = load_beat(group_load, beat + 1);
          end
          weight_scale[channel][block] = low[135:128];
          weight_nan[channel][block] = low[135:128] == 8'hFF;
          if (low[135:128] == 8'hFF)
            count_scale_nan++;
          if (low[135:128] == 8'h00)
            count_scale_zero++;
          for (int lane = 0; lane < 32; lane++) begin
            code = {high[4*lane +: 4], low[4*lane +: 4]};
            weight_value[channel][block][lane] = element_significand[group_wgt_format][code];
            weight_shift[channel][block][lane] = element_shift[group_wgt_format][code];
            if (element_nan[group_wgt_format][code]) begin
              weight_nan[channel][block] = 1;
              count_nan_elements++;
            end
            if (element_subnormal[group_wgt_format][code])
              count_subnormal_elements++;
          end
        end
      end
    endfunction

    function void start_group();
      group_act_format = pending_act_format;
      group_wgt_format = pending_wgt_format;
      group_blocks = pending_blocks;
      if (group_wgt_format != 3 && group_blocks > 32)
        group_blocks = 32;
      group_set = pending_set;

      // An empty set here means that the next load into it waits behind a load into the other set.
      // The group is given that load, and the run that builds this order checks that the unit waits.
      if (set_state[group_set] == SET_EMPTY) begin
        set_load[group_set] = loads_taken + (loads_taken % 2 != group_set ? 1 : 0);
        if (set_load[group_set] >= load_count)
          $fatal(1, "bench: group %0d selects set %0d, which has no load left for it", group_number, group_set);
      end
      begin_reads(group_set);
      set_state[group_set] = SET_IN_USE;
      group_load = set_load[group_set];
      previous_set = group_set;

      fetch_weights();
      for (int channel = 0; channel < 16; channel++)
        for (int token = 0; token < 8; token++) begin
          accumulator[channel][token] = 32'h00000000;
          accumulator_nan[channel][token] = 0;
        end
      group_beat = 0;
      group_active = 1;
    endfunction

    // DATA BEAT

    function void model_data_beat(logic [7:0] scale, logic [255:0] data);
      int token;
      int block;
      int act_value [32];
      int act_shift [32];
      bit act_nan;
      longint sum;
      logic [7:0] code;

      if (!group_active)
        start_group();
      token = group_beat % 8;
      block = group_beat / 8;

      act_nan = scale == 8'hFF;
      if (scale == 8'hFF)
        count_scale_nan++;
      if (scale == 8'h00)
        count_scale_zero++;
      for (int lane = 0; lane < 32; lane++) begin
        code = data[8*lane +: 8];
        act_value[lane] = element_significand[group_act_format][code];
        act_shift[lane] = element_shift[group_act_format][code];
        if (element_nan[group_act_format][code]) begin
          act_nan = 1;
          count_nan_elements++;
        end
        if (element_subnormal[group_act_format][code])
          count_subnormal_elements++;
      end

      for (int channel = 0; channel < 16; channel++) begin
        if (act_nan || weight_nan[channel][block])
          accumulator_nan[channel][token] = 1;
        if (!accumulator_nan[channel][token]) begin
          sum = 0;
          for (int lane = 0; lane < 32; lane++)
            sum += longint'(act_value[lane] * weight_value[channel][block][lane])
                   <<< (act_shift[lane] + weight_shift[channel][block][lane]);
          accumulator[channel][token] = add_block(accumulator[channel][token], sum,
                                                  int'(scale) + int'(weight_scale[channel][block]));
        end
      end

      group_beat++;
      if (group_beat == 8 * group_blocks - 7)
        begin_reads(pending_set);
      if (group_beat == 8 * group_blocks)
        finish_group();
    endfunction

    // GROUP END

    function void finish_group();
      result_t beat;
      logic [31:0] value;

      for (int channel = 0; channel < 16; channel++) begin
        beat = '0;
        for (int token = 0; token < 8; token++) begin
          value = accumulator_nan[channel][token] ? FP32_NAN : accumulator[channel][token];
          if (accumulator_nan[channel][token])
            count_nan_results++;
          beat.data[32*token +: 32] = value;
        end
        beat.last = channel == 15;
        beat.group = group_number;
        beat.channel = channel;
        expected.push_back(beat);
      end
      group_active = 0;
      group_number++;
    endfunction

    function void model_activation_beat(logic [8:0] user, logic [255:0] data);
      if (user[8]) begin
        if (previous_set == 1 - int'(data[16]) && !load_release.exists(group_load + 2)) begin
          release_count++;
          load_release[group_load + 2] = release_count;
          act_queue[act_queue.size() - 1].release_number = release_count;
        end
        pending_act_format = int'(data[1:0]);
        pending_wgt_format = int'(data[3:2]);
        pending_blocks = int'(data[13:8]) + 1;
        pending_set = int'(data[16]);
        if (!group_active || group_beat > 8 * group_blocks - 8)
          begin_reads(pending_set);
      end else begin
        model_data_beat(user[7:0], data);
      end
    endfunction

    // STIMULUS QUEUES

    act_item_t act_queue [$];
    wgt_item_t wgt_queue [$];

    function void push_act(logic [8:0] user, logic [255:0] data, int gap);
      act_item_t item;
      item = '0;
      item.user = user;
      item.data = data;
      item.gap = gap;
      act_queue.push_back(item);
      model_activation_beat(user, data);
    endfunction

    int held_after_tag;            // act tag that the next weight beats must not pass

    function void push_wgt(logic last, logic [7:0] user, logic [127:0] data, int gap);
      wgt_item_t item;
      item = '0;
      item.last = last;
      item.user = user;
      item.data = data;
      item.gap = gap;
      item.after_tag = held_after_tag;
      wgt_queue.push_back(item);
      model_weight_beat(last, user, data);
    endfunction

    function void set_mark(int mark);
      act_queue[act_queue.size() - 1].mark = mark;
    endfunction

    function void set_tag(int tag);
      act_queue[act_queue.size() - 1].tag = tag;
    endfunction

    function void set_drop(int offset, int length);
      act_queue[act_queue.size() - 1].drop_offset = offset;
      act_queue[act_queue.size() - 1].drop_length = length;
    endfunction

    // STIMULUS GENERATORS

    int act_gap_percent;
    int act_gap_max;
    int wgt_gap_percent;
    int wgt_gap_max;

    function int act_gap();
      return (act_gap_percent > 0 && chance(act_gap_percent)) ? 1 + random_below(act_gap_max) : 0;
    endfunction

    function int wgt_gap();
      return (wgt_gap_percent > 0 && chance(wgt_gap_percent)) ? 1 + random_below(wgt_gap_max) : 0;
    endfunction

    // kinds: 0 random, 1 zero, 2 subnormal, 3 largest, 4 smallest normal, 5 NaN
    function logic [7:0] make_element(int format, int kind);
      int exponent_width;
      int mantissa_width;
      int width;
      logic [7:0] code;
      int sign;
      int exponent;
      int mantissa;

      exponent_width = exponent_bits(format);
      mantissa_width = mantissa_bits(format);
      width = 1 + exponent_width + mantissa_width;
      code = 8'(random32());
      sign = random_below(2);
      mantissa = random_below(1 << mantissa_width);
      exponent = random_below(1 << exponent_width);
      case (kind)
        1: begin
          exponent = 0;
          mantissa = 0;
        end
        2: begin
          exponent = 0;
          mantissa = 1 + random_below((1 << mantissa_width) - 1);
        end
        3: begin
          exponent = (1 << exponent_width) - 1;
          mantissa = (1 << mantissa_width) - 1;
        end
        4: begin
          exponent = 1;
          mantissa = 0;
        end
        5: begin
          exponent = (1 << exponent_width) - 1;
          mantissa = (1 << mantissa_width) - 1;
        end
        default: ;
      endcase
      if (format == 0 && kind != 5 && exponent == 15 && mantissa == 7)
        mantissa = 6;
      code = code & ~8'((1 << width) - 1);
      code = code | 8'((sign << (width - 1)) | (exponent << mantissa_width) | mantissa);
      return code;
    endfunction

    function logic [7:0] random_scale(int style);
      if (style == STYLE_EDGE)
        case (random_below(16))
          0: return 8'h00;
          1: return 8'hFF;
          2: return 8'hFE;
          3: return 8'h01;
          4, 5: return 8'(random32());
          default: ;
        endcase
      return 8'(118 + random_below(19));
    endfunction

    function logic [255:0] random_block(int format, int style);
      logic [255:0] data;
      int kind;

      for (int lane = 0; lane < 32; lane++) begin
        kind = 0;
        if (style == STYLE_EDGE)
          case (random_below(8))
            0, 1: kind = 1;
            2, 3: kind = 2;
            4: kind = 3;
            5: kind = 4;
            default: kind = 0;
          endcase
        data[8*lane +: 8] = make_element(format, kind);
      end
      if (style == STYLE_EDGE && format == 0 && chance(8))
        data[8*random_below(32) +: 8] = make_element(0, 5);
      return data;
    endfunction

    function void push_config(int act_format, int wgt_format, int blocks, int set);
      logic [255:0] data;
      data = random256();
      data[1:0] = 2'(act_format);
      data[3:2] = 2'(wgt_format);
      data[13:8] = 6'(blocks - 1);
      data[16] = 1'(set);
      push_act({1'b1, 8'(random32())}, data, act_gap());
    endfunction

    function void push_data(int beats, int format, int style);
      for (int beat = 0; beat < beats; beat++)
        push_act({1'b0, random_scale(style)}, random_block(format, style), act_gap());
    endfunction

    // load tables
    logic [255:0] load_codes [16][64];
    logic [7:0] load_scales [16][64];

    function void fill_load(int format, int blocks);
      for (int channel = 0; channel < 16; channel++)
        for (int block = 0; block < blocks; block++) begin
          load_codes[channel][block] = random_block(format, STYLE_RANDOM);
          load_scales[channel][block] = random_scale(STYLE_RANDOM);
        end
    endfunction

    // A length above zero cuts the load short after that many beats.
    function void push_load(int format, int blocks, int first_gap, int extra_beats = 0, int length = 0);
      int beats;
      int word;
      int channel;
      int block;
      int plane;
      logic [255:0] random_data;
      logic [127:0] data;
      logic [7:0] user;

      beats = length > 0 ? length : (format == 3 ? 16 : 32) * blocks + extra_beats;
      for (int beat = 0; beat < beats; beat++) begin
        word = beat / 4;
        random_data = random256();
        data = random_data[127:0];
        user = 8'(random32());
        if (format == 3 && beat < 16 * blocks) begin
          block = word / 4;
          channel = word % 4 + 4 * (beat % 4);
          for (int lane = 0; lane < 32; lane++)
            data[4*lane +: 4] = load_codes[channel][block][8*lane +: 4];
          user = load_scales[channel][block];
        end else if (format != 3 && beat < 32 * blocks) begin
          block = word / 8;
          channel = word % 8 + 8 * ((beat % 4) / 2);
          plane = beat % 2;
          for (int lane = 0; lane < 32; lane++)
            data[4*lane +: 4] = load_codes[channel][block][8*lane + 4*plane +: 4];
          if (plane == 0)
            user = load_scales[channel][block];
        end
        push_wgt(beat == beats - 1, user, data, beat == 0 ? first_gap : wgt_gap());
      end
    endfunction

    function void push_random_load(int format, int blocks, int first_gap, int extra_beats = 0);
      fill_load(format, blocks);
      push_load(format, blocks, first_gap, extra_beats);
    endfunction

    // PORTS

    // port images
    logic act_tready;
    logic wgt_tready;
    logic res_tvalid;
    logic res_tlast;
    logic [255:0] res_tdata;

    logic rst_n;
    logic act_tvalid;
    logic [8:0] act_tuser;
    logic [255:0] act_tdata;
    logic wgt_tvalid;
    logic wgt_tlast;
    logic [7:0] wgt_tuser;
    logic [127:0] wgt_tdata;
    logic res_tready;

    // DRIVER STATE

    int last_low_edge;             // latest edge that sampled rst_n low
    int reset_cycles_left;
    int last_progress;

    int act_gap_left;
    bit act_ready_seen;
    int act_data_count;
    int act_config_count;
    int first_act_edge;

    int wgt_gap_left;
    bit wgt_ready_seen;
    int wgt_beat_count;
    int first_wgt_edge;
    int wgt_load_beat;             // beats of the current load accepted so far
    int wgt_low_stretches;         // stretches of wgt_tready low within the current load
    int wgt_extra_stretches;       // loads with more than one such stretch
    bit wgt_ready_was_low;

    int act_tag_edge;
    int wgt_tag_edge;
    int tag_edge [int];
    int release_edge [int];
    int wgt_load_index;            // loads taken whole since reset
    int withheld_load;             // load not offered until cleared, or -1

    int mark_edge [int];
    int mark_data [int];
    int mark_config [int];

    int ready_percent;
    int drop_from [$];
    int drop_to [$];
    int result_count;
    int head_first_valid;
    int result_valid_cycle [$];
    bit result_stalled;
    logic [256:0] stalled_beat;

    function new(string name, int seed);
      test_name = name;
      error_count = 0;
      cycle = 0;
      random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
      act_gap_percent = 0;
      act_gap_max = 2;
      wgt_gap_percent = 0;
      wgt_gap_max = 2;
      count_nan_elements = 0;
      count_subnormal_elements = 0;
      count_scale_nan = 0;
      count_scale_zero = 0;
      count_nan_results = 0;
      group_number = 0;

      rst_n = 1'b0;
      act_tvalid = 1'b0;
      act_tuser = '0;
      act_tdata = '0;
      wgt_tvalid = 1'b0;
      wgt_tlast = 1'b0;
      wgt_tuser = '0;
      wgt_tdata = '0;
      res_tready = 1'b0;

      last_low_edge = 1;           // rst_n is low from time 0, so edge 1 resets
      reset_cycles_left = 0;
      last_progress = 0;
      act_gap_left = 0;
      act_ready_seen = 0;
      act_data_count = 0;
      act_config_count = 0;
      first_act_edge = 0;
      wgt_gap_left = 0;
      wgt_ready_seen = 0;
      wgt_beat_count = 0;
      first_wgt_edge = 0;
      wgt_load_beat = 0;
      wgt_low_stretches = 0;
      wgt_extra_stretches = 0;
      wgt_ready_was_low = 0;
      act_tag_edge = 0;
      wgt_tag_edge = 0;
      ready_percent = 100;
      held_after_tag = 0;
      wgt_load_index = 0;
      withheld_load = -1;
      result_count = 0;
      head_first_valid = -1;
      result_stalled = 0;

      build_decode_tables();
      reset_model();
      check_reference();
    endfunction

    // CHECKS AT EVERY CYCLE

    // outputs around reset
    function void check_reset_outputs();
      if (cycle <= last_low_edge + 2) begin
        if (act_tready !== 1'b0 || wgt_tready !== 1'b0 || res_tvalid !== 1'b0)
          fail($sformatf("outputs not low %0d edges after reset edge %0d (act_tready %b wgt_tready %b res_tvalid %b)",
                         cycle - last_low_edge, last_low_edge, act_tready, wgt_tready, res_tvalid));
      end else if (cycle == last_low_edge + 3) begin
        if (act_tready !== 1'b1 || wgt_tready !== 1'b1)
          fail($sformatf("tready not high 3 edges after the last reset edge (act_tready %b wgt_tready %b)",
                         act_tready, wgt_tready));
      end
    endfunction

    function void check_result_stable();
      if (result_stalled && last_low_edge != cycle)
        if (res_tvalid !== 1'b1 || {res_tlast, res_tdata} !== stalled_beat)
          fail("result beat changed or withdrawn while res_tready was low");
    endfunction

    // TRANSFERS

    // input transfers at this edge
    function void retire_inputs();
      if (act_tvalid && act_ready_seen) begin
        if (act_tuser[8])
          act_config_count++;
        else
          act_data_count++;
        if (first_act_edge == 0)
          first_act_edge = cycle;
        if (act_queue[0].mark != 0) begin
          mark_edge[act_queue[0].mark] = cycle;
          mark_data[act_queue[0].mark] = act_data_count;
          mark_config[act_queue[0].mark] = act_config_count;
        end
        if (act_queue[0].tag != 0) begin
          act_tag_edge = cycle;
          tag_edge[act_queue[0].tag] = cycle;
        end
        if (act_queue[0].release_number != 0)
          release_edge[act_queue[0].release_number] = cycle;
        if (act_queue[0].drop_length != 0) begin
          drop_from.push_back(cycle + act_queue[0].drop_offset);
          drop_to.push_back(cycle + act_queue[0].drop_offset + act_queue[0].drop_length);
        end
        void'(act_queue.pop_front());
        act_tvalid = 1'b0;
        act_gap_left = act_queue.size() > 0 ? act_queue[0].gap : 0;
        last_progress = cycle;
      end

      if (wgt_tvalid && wgt_ready_seen) begin
        wgt_beat_count++;
        if (first_wgt_edge == 0)
          first_wgt_edge = cycle;
        if (wgt_queue[0].wait_tag != 0)
          wgt_tag_edge = cycle;
        if (wgt_queue[0].after_tag != 0 && !tag_edge.exists(wgt_queue[0].after_tag))
          fail($sformatf("beat %0d of load %0d taken while its set could not yet be released", wgt_load_beat,
                         wgt_load_index));
        if (wgt_load_index >= 2 && !(load_release.exists(wgt_load_index)
                                     && release_edge.exists(load_release[wgt_load_index])))
          fail($sformatf("beat %0d of load %0d taken before the groups were moved away from its set",
                         wgt_load_beat, wgt_load_index));
        wgt_load_beat++;
        if (wgt_tlast) begin
          wgt_load_index++;
          if (wgt_low_stretches > 1)
            wgt_extra_stretches++;
          wgt_load_beat = 0;
          wgt_low_stretches = 0;
        end
        void'(wgt_queue.pop_front());
        wgt_tvalid = 1'b0;
        wgt_gap_left = wgt_queue.size() > 0 ? wgt_queue[0].gap : 0;
        last_progress = cycle;
      end
    endfunction

    // result handshake
    function void drive_results();
      bit ready;
      result_t beat;

      ready = ready_percent >= 100 || chance(ready_percent);
      while (drop_to.size() > 0 && drop_to[0] <= cycle) begin
        void'(drop_from.pop_front());
        void'(drop_to.pop_front());
      end
      foreach (drop_from[index])
        if (cycle >= drop_from[index] && cycle < drop_to[index])
          ready = 0;
      if (res_tvalid === 1'b1 && head_first_valid < 0)
        head_first_valid = cycle;
      if (res_tvalid === 1'b1 && expected.size() > 0 && expected[0].stall > 0) begin
        ready = 0;
        expected[0].stall = expected[0].stall - 1;
      end
      res_tready = ready;

      result_stalled = res_tvalid === 1'b1 && !ready;
      stalled_beat = {res_tlast, res_tdata};

      if (res_tvalid === 1'b1 && ready) begin
        result_valid_cycle.push_back(head_first_valid);
        head_first_valid = -1;
        result_count++;
        last_progress = cycle;
        if (expected.size() == 0) begin
          fail($sformatf("result beat with none expected: last %b data %h", res_tlast, res_tdata));
        end else begin
          beat = expected.pop_front();
          if (res_tdata !== beat.data || res_tlast !== beat.last)
            report_mismatch(beat);
        end
      end
    endfunction

    function void report_mismatch(result_t beat);
      string text;
      text = $sformatf("group %0d channel %0d: tlast %b expected %b;", beat.group, beat.channel, res_tlast,
                       beat.last);
      for (int token = 0; token < 8; token++)
        if (res_tdata[32*token +: 32] !== beat.data[32*token +: 32])
          text = {text, $sformatf(" token %0d got %h expected %h;", token, res_tdata[32*token +: 32],
                                  beat.data[32*token +: 32])};
      fail(text);
    endfunction

    // RESET

    function void discard_stimulus();
      act_queue.delete();
      wgt_queue.delete();
      reset_model();
    endfunction

    function void flush_streams();
      $display("BENCH note: reset at edge %0d drops %0d activation beats, %0d weight beats and %0d result beats",
               cycle + 1, act_queue.size(), wgt_queue.size(), expected.size());
      act_queue.delete();
      wgt_queue.delete();
      act_tvalid = 1'b0;
      wgt_tvalid = 1'b0;
      wgt_tlast = 1'b0;
      act_gap_left = 0;
      wgt_gap_left = 0;
      wgt_load_beat = 0;
      wgt_low_stretches = 0;
      head_first_valid = -1;
      drop_from.delete();
      drop_to.delete();
      tag_edge.delete();
      release_edge.delete();
      wgt_load_index = 0;
      reset_model();
    endfunction

    function void drive_reset();
      if (reset_cycles_left > 0) begin
        if (rst_n)
          flush_streams();
        rst_n = 1'b0;
        last_low_edge = cycle + 1;
        reset_cycles_left--;
        first_act_edge = 0;
        first_wgt_edge = 0;
      end else begin
        rst_n = 1'b1;
      end
    endfunction

    // PRESENTATION

    function void present_inputs();
      if (!act_tvalid && act_queue.size() > 0 && rst_n) begin
        if (act_gap_left > 0) begin
          act_gap_left--;
        end else begin
          act_tvalid = 1'b1;
          act_tuser = act_queue[0].user;
          act_tdata = act_queue[0].data;
        end
      end

      if (!wgt_tvalid && wgt_queue.size() > 0 && rst_n && wgt_load_index != withheld_load) begin
        if (wgt_queue[0].wait_tag != 0) begin
          if (act_tvalid && act_queue[0].tag == wgt_queue[0].wait_tag)
            wgt_tvalid = 1'b1;
        end else if (wgt_gap_left > 0) begin
          wgt_gap_left--;
        end else begin
          wgt_tvalid = 1'b1;
        end
        if (wgt_tvalid) begin
          wgt_tuser = wgt_queue[0].user;
          wgt_tdata = wgt_queue[0].data;
          wgt_tlast = wgt_queue[0].last;
        end
      end
    endfunction

    function void watch_weight_ready();
      if (wgt_load_beat > 0 && wgt_tvalid && wgt_tready !== 1'b1 && !wgt_ready_was_low)
        wgt_low_stretches++;
      wgt_ready_was_low = wgt_tready !== 1'b1;
    endfunction

    function bit traffic_pending();
      return act_queue.size() > 0 || wgt_queue.size() > 0 || expected.size() > 0 || act_tvalid || wgt_tvalid;
    endfunction

    // ONE CYCLE

    function void falling_edge();
      cycle++;
      check_reset_outputs();
      check_result_stable();
      retire_inputs();
      drive_results();
      drive_reset();
      present_inputs();
      watch_weight_ready();
      act_ready_seen = act_tready === 1'b1;
      wgt_ready_seen = wgt_tready === 1'b1;
      if (traffic_pending() && cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("no transfer for %0d cycles with %0d activation beats, %0d weight beats and %0d results pending",
                       WATCHDOG_CYCLES, act_queue.size(), wgt_queue.size(), expected.size()));
        $display("BENCH FAIL [%s] deadlock", test_name);
        $finish;
      end
    endfunction

    function real window_rate(int first_mark, int last_mark, output int lost);
      int edges;
      int data;
      int configs;
      edges = mark_edge[last_mark] - mark_edge[first_mark] + 1;
      data = mark_data[last_mark] - mark_data[first_mark] + 1;
      configs = mark_config[last_mark] - mark_config[first_mark];
      lost = edges - data - configs;
      return 100.0 * data / edges;
    endfunction

    // whole group periods, the last mark's beat excluded
    function real period_rate(int first_mark, int last_mark, output int lost);
      int edges;
      int data;
      int configs;
      edges = mark_edge[last_mark] - mark_edge[first_mark];
      data = mark_data[last_mark] - mark_data[first_mark];
      configs = mark_config[last_mark] - mark_config[first_mark];
      lost = edges - data - configs;
      return 100.0 * data / edges;
    endfunction

    // FORMATS

    // format pairs, then review vectors
    function void build_formats();
      int act_format;
      int wgt_format;

      act_gap_percent = 10;
      wgt_gap_percent = 10;
      ready_percent = 90;
      for (int pair = 0; pair < 16; pair++) begin
        act_format = pair / 4;
        wgt_format = pair % 4;
        fill_load(wgt_format, 2);
        load_codes[2][0] = random_block(wgt_format, STYLE_EDGE);
        load_codes[3][1] = random_block(wgt_format, STYLE_EDGE);
        load_scales[9][0] = 8'hFF;
        load_scales[12][1] = 8'h00;
        load_scales[13][0] = 8'hFE;
        load_scales[14][1] = 8'h3D;
        if (wgt_format == 0)
          load_codes[5][1][8*random_below(32) +: 8] = make_element(0, 5);
        push_load(wgt_format, 2, 0);
        push_config(act_format, wgt_format, 2, pair % 2);
        push_data(16, act_format, STYLE_RANDOM);
        push_data(16, act_format, STYLE_EDGE);
      end
      push_review_vectors(0);
    endfunction

    function void check_formats_coverage();
      if (count_nan_elements == 0 || count_subnormal_elements == 0 || count_scale_nan == 0
          || count_scale_zero == 0 || count_nan_results == 0 || count_flushed == 0 || count_infinite == 0
          || count_min_normal == 0 || count_ties == 0)
        fail($sformatf("edge values not all reached: NaN elements %0d, subnormal elements %0d, scale 0xFF %0d, scale 0 %0d, NaN results %0d, flushed %0d, infinite %0d, min-normal %0d, ties %0d",
                       count_nan_elements, count_subnormal_elements, count_scale_nan, count_scale_zero,
                       count_nan_results, count_flushed, count_infinite, count_min_normal, count_ties));
    endfunction

    function logic [7:0] e4m3_power(int power);
      return power < -6 ? 8'(1 << (power + 9)) : 8'((power + 7) << 3);
    endfunction

    // Lane k of channels 0..7 gives 2^k units of 2^-18 (k = 0..23), so one block sums to 2^24 - 1.
    // Channels 8..15 hold the single-rounding vector.
    function void push_review_vectors(int set);
      logic [255:0] minimum_act;
      logic [255:0] data;
      logic [7:0] scale;
      int first_group;

      for (int channel = 0; channel < 16; channel++)
        for (int block = 0; block < 2; block++) begin
          load_codes[channel][block] = '0;
          load_scales[channel][block] = 8'd127;
        end
      for (int channel = 0; channel < 8; channel++)
        for (int block = 0; block < 2; block++) begin
          load_scales[channel][block] = 8'd61;
          for (int lane = 0; lane < 24; lane++)
            load_codes[channel][block][8*lane +: 8] = lane < 18 ? e4m3_power(-9) : e4m3_power(0);
        end
      for (int channel = 8; channel < 16; channel++) begin
        load_codes[channel][0][7:0] = 8'h50;
        load_codes[channel][1][8*3 +: 8] = 8'h01;
        load_codes[channel][1][8*20 +: 8] = 8'h01;
      end
      push_load(0, 2, 0);
      push_config(0, 0, 2, set);

      minimum_act = '0;
      for (int lane = 0; lane < 24; lane++)
        minimum_act[8*lane +: 8] = lane < 18 ? e4m3_power(lane - 9) : e4m3_power(lane - 18);

      first_group = group_number;
      for (int block = 0; block < 2; block++)
        for (int token = 0; token < 8; token++) begin
          data = '0;
          scale = 8'd61;
          case (token)
            0: if (block == 0) data = minimum_act;
            1: begin
              scale = 8'd127;
              if (block == 0) begin
                data[7:0] = 8'h50;
              end else begin
                data[8*3 +: 8] = 8'h01;
                data[8*20 +: 8] = 8'h01;
              end
            end
            2: if (block == 0) data[8*18 +: 8] = e4m3_power(6);
            3: begin
              scale = 8'd62;
              if (block == 0) data = minimum_act;
            end
            4: if (block == 0) data = minimum_act ^ {32{8'h80}};
            5: if (block == 1) data = minimum_act ^ {32{8'h80}};
            6: begin
              scale = 8'd254;
              if (block == 0) data[7:0] = 8'h50;
            end
            default: if (block == 1) data[8*31 +: 8] = 8'h7F;
          endcase
          push_act({1'b0, scale}, data, 0);
        end

      // expected values worked by hand
      check_vector(first_group, 0, 0, 32'h00000000, "2^-126 - 2^-150 flushes to +0");
      check_vector(first_group, 8, 1, 32'h42800001, "64 + two products of 2^-18");
      check_vector(first_group, 0, 2, 32'h00800000, "2^-126");
      check_vector(first_group, 0, 3, 32'h00FFFFFF, "2^-125 - 2^-149");
      check_vector(first_group, 0, 4, 32'h00000000, "flushed -0 plus a zero block");
      check_vector(first_group, 0, 5, 32'h80000000, "flush to -0");
      check_vector(first_group, 8, 6, 32'h7F800000, "overflow");
      check_vector(first_group, 0, 7, FP32_NAN, "NaN element");
    endfunction

    function void check_vector(int group, int channel, int token, logic [31:0] value, string name);
      bit found;
      found = 0;
      foreach (expected[index])
        if (expected[index].group == group && expected[index].channel == channel) begin
          found = 1;
          if (expected[index].data[32*token +: 32] !== value)
            fail($sformatf("reference gives %h for %s, expected %h", expected[index].data[32*token +: 32],
                           name, value));
        end
      if (!found)
        fail($sformatf("reference has no result for %s", name));
    endfunction

    // ROUNDING

    // Weight lanes 0..20 hold 448, lanes 21..26 2^-9 and lanes 27..31 one. Activations of 448 in
    // the first lanes and powers of two in the others build an exact sum with one chosen bit below
    // the rounding position, so that each bit of the wide operand gets to decide a tie.
    logic [255:0] round_data;
    bit [31:0] round_lanes;

    function void round_start(int large_lanes);
      round_data = '0;
      round_lanes = '0;
      for (int lane = 0; lane < large_lanes; lane++)
        round_data[8*lane +: 8] = 8'h7E;
    endfunction

    // one product of 2^power units
    function void round_term(int power);
      int element_power;
      for (int lane = 21; lane < 32; lane++) begin
        element_power = power - 18 - (lane < 27 ? -9 : 0);
        if (!round_lanes[lane] && element_power >= -9 && element_power <= 8) begin
          round_data[8*lane +: 8] = e4m3_power(element_power);
          round_lanes[lane] = 1;
          return;
        end
      end
      $fatal(1, "bench: no lane left for a product of 2^%0d", power);
    endfunction

    function void push_round(bit negative, logic [7:0] scale);
      push_act({1'b0, scale}, negative ? round_data ^ {32{8'h80}} : round_data, act_gap());
    endfunction

    function void build_rounding(int set);
      int large_lanes [5];
      int top;
      int index;
      int offset;

      for (int channel = 0; channel < 16; channel++)
        for (int block = 0; block < 2; block++) begin
          for (int lane = 0; lane < 32; lane++)
            load_codes[channel][block][8*lane +: 8] = lane < 21 ? 8'h7E : (lane < 27 ? 8'h01 : 8'h38);
          load_scales[channel][block] = 8'(112 + channel);
        end
      push_load(0, 2, 0);

      // block sum as the larger operand, leading one at 2^36 .. 2^40: below half, an exact half,
      // a half with an odd last place, and a half with one more bit at 2^k
      large_lanes = '{2, 3, 6, 11, 21};
      push_config(0, 0, 1, set);
      index = 0;
      for (int step = 0; step < 5; step++) begin
        top = 36 + step;
        for (int kind = -3; kind <= top - 25; kind++)
          for (int negative = 0; negative < 2; negative++) begin
            round_start(large_lanes[step]);
            case (kind)
              -3: round_term(top - 25);
              -2: round_term(top - 24);
              -1: begin
                round_term(top - 24);
                round_term(top - 23);
              end
              default: begin
                round_term(top - 24);
                round_term(kind);
              end
            endcase
            push_round(negative != 0, 8'd127);
            index++;
          end
      end
      for (; index % 8 != 0; index++)
        push_data(1, 0, STYLE_RANDOM);

      // accumulator as the larger operand: block 0 gives 49 x 2^30, or that with an odd last place
      // at 2^12, and block 1 adds half a last place (2^11) with one more bit offset places below it
      push_config(0, 0, 2, set);
      for (int group = 0; group < 22; group++) begin
        for (int token = 0; token < 8; token++) begin
          index = 8 * group + token;
          round_start(1);
          if ((index / 22) % 2 == 1)
            round_term(12);
          push_round((index / 44) % 2 == 1, 8'd127);
        end
        for (int token = 0; token < 8; token++) begin
          index = 8 * group + token;
          offset = index % 22 - 1;
          round_start(0);
          if (offset < 0) begin
            round_term(19);
          end else begin
            round_term(20);
            if (offset > 0)
              round_term(20 - offset);
          end
          push_round((index / 88) % 2 == 1, 8'd118);
        end
      end
    endfunction

    // WORKLOAD

    // Each set switch's packet sits ahead of the last block of the group before, so that it costs
    // its own slot and nothing more.
    function void build_workload();
      int formats [4];
      int blocks;
      int groups;
      int act_format;

      formats = '{0, 3, 2, 3};
      for (int run = 0; run < 4; run++)
        push_random_load(formats[run], formats[run] == 3 ? 64 : 32, 0);

      push_config(0, formats[0], 32, 0);
      for (int run = 0; run < 4; run++) begin
        blocks = formats[run] == 3 ? 64 : 32;
        groups = formats[run] == 3 ? 2 : 4;
        act_format = run;
        for (int group = 0; group < groups; group++) begin
          push_data(1, act_format, STYLE_RANDOM);
          if (run == 0 && group == 1)
            set_mark(1);
          if (group == groups - 1 && run < 3) begin
            push_data(8 * blocks - 13, act_format, STYLE_RANDOM);
            push_config(run + 1, formats[run + 1], formats[run + 1] == 3 ? 64 : 32, (run + 1) % 2);
            push_data(12, act_format, STYLE_RANDOM);
          end else begin
            push_data(8 * blocks - 1, act_format, STYLE_RANDOM);
          end
        end
      end
      set_mark(2);
    endfunction

    function void report_workload();
      int lost;
      real rate;

      rate = window_rate(1, 2, lost);
      $display("FIGURE rate_pct %.2f", rate);
      $display("FIGURE rate_lost_slots %0d", lost);
      $display("FIGURE wgt_ready_extra_stalls %0d", wgt_extra_stretches);
      if (lost != 0)
        fail($sformatf("%0d issue slots lost beyond the configuration beats", lost));
      if (wgt_extra_stretches != 0)
        fail($sformatf("wgt_tready fell during %0d loads after they had begun writing", wgt_extra_stretches));
    endfunction

    // CONFIGURATION

    // loads L0, L2 on set 0, L1, L3 on set 1
    function void build_config();
      push_random_load(0, 9, 0);
      push_random_load(0, 32, 0);
      push_random_load(0, 2, 0);
      push_random_load(3, 1, 0);

      // group 1 on the defaults after reset
      push_data(8, 0, STYLE_RANDOM);
      push_config(1, 1, 3, 0);

      // group 2, packet inside
      push_data(5, 1, STYLE_RANDOM);
      push_config(2, 2, 9, 0);
      push_data(19, 1, STYLE_RANDOM);

      // group 3, packet just before token 0 of block 1
      push_data(8, 2, STYLE_RANDOM);
      push_config(3, 0, 5, 0);
      push_data(64, 2, STYLE_RANDOM);

      // group 4, second packet to set 1
      push_data(2, 3, STYLE_RANDOM);
      push_config(0, 3, 4, 0);
      push_data(36, 3, STYLE_RANDOM);
      push_config(1, 3, 17, 1);
      push_data(2, 3, STYLE_RANDOM);

      // group 5 on FP4, then FP8 nb 64
      push_data(128, 1, STYLE_RANDOM);
      push_config(2, 0, 64, 1);
      push_data(8, 1, STYLE_RANDOM);

      // group 6
      push_data(100, 2, STYLE_RANDOM);
      push_config(0, 1, 33, 1);
      push_data(156, 2, STYLE_RANDOM);

      // group 7, nb 33, late packet
      push_data(255, 0, STYLE_RANDOM);
      push_config(3, 3, 2, 0);
      push_data(1, 0, STYLE_RANDOM);

      // FP4 then FP8 on one set
      push_data(8, 3, STYLE_RANDOM);
      push_config(0, 0, 2, 0);
      push_data(8, 3, STYLE_RANDOM);
      push_data(16, 0, STYLE_RANDOM);

      // two packets, last one wins
      push_config(2, 2, 64, 0);
      push_config(1, 3, 1, 1);
      push_data(8, 1, STYLE_RANDOM);
    endfunction

    // SETS

    // first group on set 1
    function void build_sets_first();
      push_random_load(0, 1, 0);
      push_random_load(0, 2, 0);
      push_config(0, 0, 2, 1);
      push_data(15, 0, STYLE_RANDOM);
      push_config(2, 0, 1, 0);
      push_data(1, 0, STYLE_RANDOM);
      push_data(16, 2, STYLE_RANDOM);
    endfunction

    // late weights, overlong load, packet with load
    function void build_sets_second();
      int first_beat;

      push_random_load(0, 2, 60);
      wgt_gap_percent = 10;
      push_random_load(2, 3, 0, 1030 - 96);
      wgt_gap_percent = 0;
      push_random_load(0, 2, 200);
      first_beat = wgt_queue.size();
      push_random_load(0, 1, 0);
      wgt_queue[first_beat].wait_tag = 7;

      push_config(0, 0, 2, 0);
      push_data(16, 0, STYLE_RANDOM);
      push_data(8, 0, STYLE_RANDOM);
      push_config(1, 2, 3, 1);
      push_data(8, 0, STYLE_RANDOM);
      push_data(12, 1, STYLE_RANDOM);
      push_config(2, 0, 2, 0);
      push_data(12, 1, STYLE_RANDOM);
      push_data(16, 2, STYLE_RANDOM);
      push_config(3, 0, 1, 1);
      set_tag(7);
      push_data(16, 3, STYLE_RANDOM);
    endfunction

    // Runs on sets 1, 0, 1: the second run on set 1 needs the fourth load, which waits behind the
    // third, and that one waits for set 0, still in use. The unit must wait until reset. Set 0 is
    // never about to be released, because set 1 stays empty, so no beat of the third load may be
    // taken (tag 12 is never sent).
    function void build_sets_deadlock();
      for (int load = 0; load < 4; load++) begin
        held_after_tag = load == 2 ? 12 : 0;
        push_random_load(0, 1, 0);
      end
      held_after_tag = 0;
      push_config(0, 0, 1, 1);
      push_data(8, 0, STYLE_RANDOM);
      push_config(1, 0, 1, 0);
      push_data(8, 1, STYLE_RANDOM);
      push_config(2, 0, 1, 1);
      push_data(8, 2, STYLE_RANDOM);
    endfunction

    // Group 1 on set 0 takes a packet to set 1 in its first block and one back to set 0 in its last
    // block, after the reads for set 1 began. Group 2 then waits for load 2 into set 0 and reads it,
    // and group 3 reads load 1 from set 1. The loads now lag the sets by one, so group 4 on set 0 must
    // wait until reset: load 4, which it needs, queues behind load 3, which waits for set 1.
    function void build_sets_switch_back();
      push_random_load(3, 4, 0);
      push_random_load(3, 1, 0);
      push_random_load(1, 2, 0);
      push_random_load(3, 1, 0);
      push_random_load(3, 2, 0);
      push_config(0, 3, 4, 0);
      push_data(37, 0, STYLE_RANDOM);
      push_config(2, 3, 1, 1);
      push_data(22, 0, STYLE_RANDOM);
      push_config(0, 1, 2, 0);
      push_data(21, 0, STYLE_RANDOM);
      push_config(1, 3, 1, 1);
      push_data(8, 1, STYLE_RANDOM);
      push_config(2, 3, 1, 0);
      push_data(8, 2, STYLE_RANDOM);
    endfunction

    // Both sets full and no group yet. The third load must wait until the packet that moves the
    // groups to set 1 has been taken, also when the second load ends after a gap.
    function void build_sets_held();
      for (int load = 0; load < 4; load++) begin
        push_random_load(0, 1, 0);
        if (load == 1)
          wgt_queue[wgt_queue.size() - 1].gap = 6;
      end

      push_data(8, 0, STYLE_RANDOM);
      push_config(1, 0, 1, 1);
      push_data(8, 1, STYLE_RANDOM);
      push_config(2, 0, 1, 0);
      push_data(8, 2, STYLE_RANDOM);
      push_config(3, 0, 1, 1);
      push_data(8, 3, STYLE_RANDOM);
      act_gap_left = 150;
    endfunction

    // The first group issues without a gap for 31 slots after its packet to set 1, which is still empty,
    // so no weight read runs during its last block.
    function void build_sets_late();
      push_random_load(0, 4, 0);
      push_random_load(0, 4, 250);
      push_config(0, 0, 4, 0);
      push_data(1, 0, STYLE_RANDOM);
      push_config(1, 0, 4, 1);
      push_data(31, 0, STYLE_RANDOM);
      push_data(32, 1, STYLE_RANDOM);
    endfunction

    // SCALE WORDS

    // Weight blocks of 1.0 at element 0, so that each result is set by its block 0 scale. Beat k
    // carries scale first_scale + k mod period.
    function void push_unit_load(int beats, int first_scale, int period);
      logic [127:0] data;
      for (int beat = 0; beat < beats; beat++) begin
        data = '0;
        data[3:0] = beat % 2 == 0 ? 4'h8 : 4'h3;
        push_wgt(beat == beats - 1, 8'(first_scale + beat % period), data, 0);
      end
    endfunction

    function void push_unit_data(int blocks);
      for (int beat = 0; beat < 8 * blocks; beat++)
        push_act({1'b0, 8'd127}, 256'h38, 0);
    endfunction

    // Every scale of band b lies in 100 + 4b to 103 + 4b. Loads in different bands never share a
    // scale, so a scale read from the wrong load never matches the right one.
    function void fill_banded_load(int format, int blocks, int band);
      fill_load(format, blocks);
      for (int channel = 0; channel < 16; channel++)
        for (int block = 0; block < blocks; block++)
          load_scales[channel][block] = 8'(100 + 4 * band + random_below(4));
    endfunction

    // GAPS

    // gap of 1 + g/8 before token g mod 8
    function void build_gaps();
      int formats [4];
      int run;
      int act_format;

      formats = '{0, 1, 2, 0};
      wgt_gap_percent = 20;
      for (int load = 0; load < 4; load++)
        push_random_load(formats[load], 3, 0);
      push_config(1, formats[0], 3, 0);
      for (int group = 0; group < 16; group++) begin
        run = group / 4;
        act_format = (group + 1) % 4;
        for (int beat = 0; beat < 24; beat++) begin
          if (group % 4 == 3 && run < 3 && beat == 16)
            push_config((group + 2) % 4, formats[run + 1], 3, (run + 1) % 2);
          push_act({1'b0, random_scale(STYLE_RANDOM)}, random_block(act_format, STYLE_RANDOM),
                   beat % 8 == group % 8 ? 1 + group / 8 : 0);
          // hold at a group start
          if (group == 9 && beat == 0)
            set_drop(0, 40);
        end
      end
    endfunction

    // BACKPRESSURE

    function void build_backpressure();
      push_random_load(0, 4, 0);
      push_config(0, 0, 4, 0);

      // beat g of group g stalled
      for (int group = 0; group < 16; group++) begin
        push_data(32, group % 4, STYLE_RANDOM);
        expected[expected.size() - 16 + group].stall = 1 + group % 3;
      end

      // drops around the hold decision
      for (int group = 0; group < 16; group++) begin
        push_data(1, group % 4, STYLE_RANDOM);
        set_drop(group, 1 + group % 3);
        push_data(31, group % 4, STYLE_RANDOM);
      end

      // holds at every group start
      push_config(1, 0, 2, 0);
      for (int group = 0; group < 8; group++) begin
        push_data(1, 1, STYLE_RANDOM);
        set_drop(2 * group, 2);
        push_data(15, 1, STYLE_RANDOM);
      end
    endfunction

    function void build_backpressure_random();
      int blocks;
      act_gap_percent = 20;
      ready_percent = 60;
      for (int group = 0; group < 12; group++) begin
        blocks = 1 + random_below(4);
        push_config(group % 4, 0, blocks, 0);
        push_data(8 * blocks, group % 4, STYLE_RANDOM);
      end
    endfunction

    // nb = 2 at full issue rate, res_tready random and low for long stretches
    function void build_backpressure_nb2();
      act_gap_percent = 0;
      ready_percent = 50;
      push_config(2, 0, 2, 0);
      for (int group = 0; group < 24; group++) begin
        push_data(1, 2, STYLE_RANDOM);
        if (group % 6 == 2)
          set_drop(random_below(16), 20 + random_below(40));
        push_data(15, 2, STYLE_RANDOM);
      end
    endfunction

    // RESET

    function void build_reset_traffic();
      push_random_load(0, 4, 0);
      push_random_load(3, 4, 0);
      push_config(0, 0, 4, 0);
      push_data(96, 0, STYLE_RANDOM);
      push_config(3, 3, 4, 1);
      push_data(64, 3, STYLE_RANDOM);
    endfunction

    // two groups on one load, the last data beat marked
    function void build_reset_sweep(int mark);
      push_random_load(0, 1, 0);
      push_config(1, 0, 1, 0);
      push_data(16, 1, STYLE_RANDOM);
      set_mark(mark);
    endfunction

    // IDLE AND LATENCY

    function void build_lone_group(int act_format, int blocks, int mark);
      push_data(8 * blocks, act_format, STYLE_RANDOM);
      set_mark(mark);
    endfunction

    // delay of each beat of a lone group
    function int measure_delay(int mark, int first_result);
      int delay;
      int beat_delay;
      delay = result_valid_cycle[first_result] - mark_edge[mark];
      for (int channel = 0; channel < 16; channel++) begin
        beat_delay = result_valid_cycle[first_result + channel] - mark_edge[mark] - channel;
        if (beat_delay != delay)
          fail($sformatf("beat %0d of a lone group shows after %0d cycles, beat 0 after %0d", channel,
                         beat_delay + channel, delay));
      end
      return delay;
    endfunction

    // RATES

    // Four FP8 groups per set. The window spans whole group periods, from the first beat of the
    // third group to the first beat of the last, so that the activation queue's lag cancels. It
    // starts at the third group because at nb = 1 the queue still takes in the second group's first
    // beats while the first group waits for its weights.
    int rates_run;

    function void build_rates(int blocks, int next_blocks, int mark);
      int position;

      for (int run = 0; run < 3; run++)
        push_random_load(0, blocks, 0);
      if (rates_run == 0)
        push_config(0, 0, blocks, 0);
      position = blocks >= 2 ? 8 * (blocks - 2) + 4 : 4;
      for (int run = 0; run < 3; run++) begin
        for (int group = 0; group < 4; group++)
          for (int beat = 0; beat < 8 * blocks; beat++) begin
            if (group == 3 && beat == position && (run < 2 || next_blocks > 0))
              push_config((rates_run + 1) % 4, 0, run < 2 ? blocks : next_blocks, (rates_run + 1) % 2);
            push_act({1'b0, random_scale(STYLE_RANDOM)}, random_block(rates_run % 4, STYLE_RANDOM), 0);
            if (beat == 0 && run == 0 && group == 2)
              set_mark(mark);
            if (beat == 0 && run == 2 && group == 3)
              set_mark(mark + 1);
          end
        rates_run++;
      end
    endfunction

    // A group takes its blocks' issue cycles, and at least the 16 cycles that its results need at
    // the port. Configuration beats count as lost slots.
    function void report_rate(int blocks, int mark, int products);
      int lost;
      int edges;
      int data;
      int configs;
      int groups;
      int shortest;
      real rate;

      rate = period_rate(mark, mark + 1, lost);
      edges = mark_edge[mark + 1] - mark_edge[mark];
      data = mark_data[mark + 1] - mark_data[mark];
      configs = mark_config[mark + 1] - mark_config[mark];
      groups = data / (8 * blocks);
      shortest = data * 32 / products + configs;
      if (shortest < RESULT_BEATS * groups)
        shortest = RESULT_BEATS * groups;
      $display("FIGURE rate_nb%0d_pct %.2f", blocks, rate);
      $display("BENCH note: nb = %0d took %0d cycles for %0d groups with %0d configuration beats, %0d expected (%.2f%%)",
               blocks, edges, groups, configs, shortest, 100.0 * data / shortest);
      if (edges > shortest)
        fail($sformatf("nb = %0d: rate %.2f%% below the specified %.2f%%, %0d cycles lost", blocks, rate,
                       100.0 * data / shortest, edges - shortest));
    endfunction

  endclass

endpackage

module galloon_mxu_tb;

  import galloon_mxu_bench::*;

  // CLOCK, RESET AND PORTS

  real period_ns = 0.8333;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [255:0] act_tdata = '0;
  logic [8:0] act_tuser = '0;
  logic act_tvalid = 1'b0;
  wire act_tready;

  logic [127:0] wgt_tdata = '0;
  logic [7:0] wgt_tuser = '0;
  logic wgt_tvalid = 1'b0;
  logic wgt_tlast = 1'b0;
  wire wgt_tready;

  wire [255:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  logic res_tready = 1'b0;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  galloon_mxu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (act_tdata),
    .act_tuser  (act_tuser),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready),
    .wgt_tdata  (wgt_tdata),
    .wgt_tuser  (wgt_tuser),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tlast  (wgt_tlast),
    .wgt_tready (wgt_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam int PRODUCTS = `MXU_PRODUCTS;
  localparam int LATENCY = `MXU_LATENCY;
  localparam int RESULT_DELAY = 18;          // D, from the last data beat to result beat 0
  localparam int IDLE_CYCLES = 400;
  localparam int DEADLOCK_CYCLES = 300;
  localparam int WITHHELD_BOUND = RESULT_DELAY + 16 + 8;   // last beat of a group to its last result

  bench state;

  // CYCLE

  // Inputs change only at the falling edge, so no edge of a gated clock in the unit can race them.
  task automatic step();
    @(negedge clk);
    state.act_tready = act_tready;
    state.wgt_tready = wgt_tready;
    state.res_tvalid = res_tvalid;
    state.res_tlast = res_tlast;
    state.res_tdata = res_tdata;
    state.falling_edge();
    rst_n = state.rst_n;
    act_tvalid = state.act_tvalid;
    act_tuser = state.act_tuser;
    act_tdata = state.act_tdata;
    wgt_tvalid = state.wgt_tvalid;
    wgt_tlast = state.wgt_tlast;
    wgt_tuser = state.wgt_tuser;
    wgt_tdata = state.wgt_tdata;
    res_tready = state.res_tready;
  endtask

  // RUN CONTROL

  task automatic apply_reset(int edges);
    state.reset_cycles_left = edges;
    while (state.reset_cycles_left > 0)
      step();
  endtask

  task automatic run_traffic(int limit);
    int start;
    start = state.cycle;
    while (state.traffic_pending()) begin
      step();
      if (state.cycle - start > limit) begin
        state.fail($sformatf("traffic not finished after %0d cycles (%0d activation beats, %0d weight beats, %0d results left)",
                             limit, state.act_queue.size(), state.wgt_queue.size(), state.expected.size()));
        $display("BENCH FAIL [%s] timed out", state.test_name);
        $finish;
      end
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) step();
  endtask

  task automatic finish_run();
    state.ready_percent = 100;
    repeat (40) step();
    if (state.expected.size() > 0)
      state.fail($sformatf("%0d result beats never arrived", state.expected.size()));
    $display("FIGURE cycles %0d", state.cycle);
    if (state.error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", state.test_name, state.error_count);
    $finish;
  endtask

  // RUNS

  task automatic test_formats();
    state.build_formats();
    state.build_rounding(state.load_count % 2);
    run_traffic(9000);
    state.check_formats_coverage();
  endtask

  task automatic test_config();
    state.build_config();
    run_traffic(6000);
  endtask

  task automatic test_sets();
    state.build_sets_first();
    run_traffic(2000);
    apply_reset(2);
    state.build_sets_second();
    run_traffic(6000);
    if (state.act_tag_edge == 0 || state.act_tag_edge != state.wgt_tag_edge)
      state.fail($sformatf("packet and load start did not meet in one edge (packet %0d, load %0d)",
                           state.act_tag_edge, state.wgt_tag_edge));

    // stated deadlock, cleared by reset
    apply_reset(2);
    state.build_sets_deadlock();
    while (state.cycle - state.last_progress < DEADLOCK_CYCLES)
      step();
    if (state.expected.size() != 16 || state.wgt_queue.size() == 0)
      state.fail($sformatf("expected a wait on the third group with the fourth load unsent, found %0d results and %0d weight beats outstanding",
                           state.expected.size(), state.wgt_queue.size()));
    apply_reset(1);
    state.push_random_load(3, 1, 0);
    state.push_config(3, 3, 1, 0);
    state.push_data(8, 3, STYLE_RANDOM);
    run_traffic(1000);

    // switch reversed after the reads began, then a wait cleared by reset
    apply_reset(1);
    state.build_sets_switch_back();
    while (state.cycle - state.last_progress < DEADLOCK_CYCLES)
      step();
    if (state.expected.size() != 16 || state.wgt_queue.size() == 0)
      state.fail($sformatf("expected group 4 to wait with loads 3 and 4 unsent, found %0d results and %0d weight beats outstanding",
                           state.expected.size(), state.wgt_queue.size()));

    // third load behind two full sets
    apply_reset(1);
    state.build_sets_held();
    run_traffic(2000);

    // long group ahead of an empty set
    apply_reset(1);
    state.build_sets_late();
    run_traffic(2000);
  endtask

  task automatic test_gaps();
    state.build_gaps();
    run_traffic(6000);
  endtask

  task automatic test_backpressure();
    state.build_backpressure();
    run_traffic(6000);
    state.build_backpressure_random();
    run_traffic(6000);
    state.build_backpressure_nb2();
    run_traffic(6000);
  endtask

  // Group B selects set 1, which stays empty until every result of group A has been taken, as a
  // cluster may load set 1 only after it has them. B's packet and first blocks wait at the head.
  task automatic test_withheld_load();
    int results;

    state.push_random_load(0, 2, 0);
    state.push_random_load(3, 2, 0);
    state.withheld_load = 1;
    state.push_config(0, 0, 2, 0);
    state.push_data(16, 0, STYLE_RANDOM);
    state.set_mark(1);
    state.push_config(1, 3, 2, 1);
    state.push_data(16, 1, STYLE_RANDOM);

    while (!state.mark_edge.exists(1))
      step();
    results = state.result_count;
    while (state.result_count < results + 16 && state.cycle <= state.mark_edge[1] + WITHHELD_BOUND)
      step();
    if (state.result_count < results + 16)
      state.fail($sformatf("group A gave %0d of its 16 results within %0d cycles of its last beat while set 1 was held empty",
                           state.result_count - results, WITHHELD_BOUND));
    if (state.act_config_count != 2 || !state.act_tvalid || state.act_queue.size() == 0)
      state.fail("group B's packet and first blocks were not offered while set 1 was held empty");
    if (state.wgt_beat_count != 64)
      state.fail($sformatf("%0d weight beats taken, only the 64 of set 0 were offered", state.wgt_beat_count));

    state.withheld_load = -1;
    run_traffic(2000);
  endtask

  // The first access after each reset is offered from the cycle after it ends, so it must be taken
  // at edge E+N+3, the fourth after the last reset edge.
  task automatic check_first_access(int low_edge);
    while (state.first_act_edge == 0 || state.first_wgt_edge == 0) begin
      step();
      if (state.cycle > low_edge + 50) begin
        state.fail("no transfer within 50 cycles of the end of reset");
        return;
      end
    end
    if (state.first_act_edge != low_edge + 4 || state.first_wgt_edge != low_edge + 4)
      state.fail($sformatf("first transfers after reset at edges %0d and %0d, expected %0d",
                           state.first_act_edge, state.first_wgt_edge, low_edge + 4));
  endtask

  task automatic test_reset();
    int start;

    // one-cycle pulse during unload
    state.ready_percent = 70;
    state.build_reset_traffic();
    while (state.result_count < 20)
      step();
    apply_reset(1);
    state.build_reset_traffic();
    check_first_access(state.last_low_edge);

    // two-cycle pulse inside a group
    start = state.act_data_count;
    while (state.act_data_count < start + 40)
      step();
    apply_reset(2);
    state.build_reset_traffic();
    check_first_access(state.last_low_edge);

    // long pulse, results held
    state.ready_percent = 0;
    start = state.wgt_beat_count;
    while (state.wgt_beat_count < start + 150)
      step();
    apply_reset(7);
    state.ready_percent = 70;
    state.build_reset_traffic();
    check_first_access(state.last_low_edge);
    run_traffic(6000);

    // A reset at every edge from the last data beat of two groups through their copy and unload,
    // each followed by traffic that must match the model.
    state.ready_percent = 80;
    for (int offset = 0; offset < 48; offset++) begin
      apply_reset(1 + offset % 3);
      state.build_reset_sweep(100 + offset);
      check_first_access(state.last_low_edge);
      while (!state.mark_edge.exists(100 + offset))
        step();
      wait_cycles(offset);
    end
    apply_reset(1);
    state.build_reset_sweep(200);
    run_traffic(2000);
  endtask

  // Channel order makes beat c the result of tile c, so the delay of beat c, less c, is the tile's
  // latency plus the fixed copy and unload delay (D - L).
  task automatic test_latency();
    int first_result;
    int delays [2];
    int tile_delay;

    state.push_random_load(0, 4, 0);
    state.push_config(0, 0, 1, 0);
    run_traffic(2000);
    wait_cycles(30);

    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1) begin
        state.push_config(2, 0, 4, 0);
        run_traffic(100);
        wait_cycles(30);
      end
      first_result = state.result_count;
      state.build_lone_group(trial == 0 ? 0 : 2, trial == 0 ? 1 : 4, 10 + trial);
      run_traffic(2000);
      wait_cycles(30);
      delays[trial] = state.measure_delay(10 + trial, first_result);
    end
    if (delays[0] != delays[1])
      state.fail($sformatf("lone groups of nb = 1 and 4 show D = %0d and %0d", delays[0], delays[1]));
    $display("FIGURE result_delay %0d", delays[0]);
    if (delays[0] != RESULT_DELAY)
      state.fail($sformatf("D is %0d cycles, the specification states %0d", delays[0], RESULT_DELAY));
    for (int channel = 0; channel < 16; channel++) begin
      tile_delay = state.result_valid_cycle[first_result + channel] - state.mark_edge[11] - channel
                   - (RESULT_DELAY - LATENCY);
      $display("FIGURE latency_tile_%0d %0d", channel, tile_delay);
      if (tile_delay != LATENCY)
        state.fail($sformatf("tile %0d latency %0d, expected %0d", channel, tile_delay, LATENCY));
    end

    // Back-to-back groups: each copy lands in the edge of the next group's first write, so a tile
    // whose latency differs from L would copy a group without its last blocks, or with the next
    // group's first write already in accumulator 0, and its results would mismatch.
    state.push_config(1, 0, 4, 0);
    state.push_data(32, 1, STYLE_RANDOM);
    state.push_config(3, 0, 3, 0);
    state.push_data(24, 3, STYLE_RANDOM);
    state.push_config(0, 0, 4, 0);
    state.push_data(64, 0, STYLE_RANDOM);
    run_traffic(2000);
  endtask

  task automatic test_idle();
    real idle_start;

    state.push_random_load(0, 4, 0);
    state.push_config(1, 0, 4, 0);
    state.push_data(64, 1, STYLE_RANDOM);
    run_traffic(2000);

    wait_cycles(20);
    idle_start = $realtime;
    for (int count = 0; count < IDLE_CYCLES; count++) begin
      step();
      if (res_tvalid !== 1'b0)
        state.fail("res_tvalid high while the unit is idle");
    end
    $display("FIGURE idle_start_ns %.3f", idle_start);
    $display("FIGURE idle_end_ns %.3f", $realtime);

    state.push_data(32, 1, STYLE_RANDOM);
    run_traffic(2000);
  endtask

  task automatic test_rates();
    state.build_rates(1, 2, 20);
    state.build_rates(2, 3, 30);
    state.build_rates(3, 4, 40);
    state.build_rates(4, 5, 50);
    state.build_rates(5, 0, 60);
    run_traffic(9000);
    for (int blocks = 1; blocks <= 5; blocks++)
      state.report_rate(blocks, 10 + 10 * blocks, PRODUCTS);
  endtask

  task automatic test_workload();
    state.build_workload();
    run_traffic(9000);
    state.report_workload();
  endtask

  // SCALE WORDS

  // A load that ends inside a scale word leaves the word's other scales as the set's older loads
  // wrote them. Each short load is complete before its group's packet is sent, so that no read
  // meets a staged scale word.
  task automatic test_partial_scale_word();
    int first_group;
    int format;
    int length;

    state.push_unit_load(1024, 60, 64);
    state.push_unit_load(1024, 60, 64);
    state.push_config(0, 0, 1, 0);
    state.push_unit_data(1);
    state.push_config(0, 0, 1, 1);
    state.push_unit_data(1);
    run_traffic(3000);

    // Load 2 ends at beat 10, so channel 3 (low plane at beat 12) keeps load 0's scale 72.
    state.push_unit_load(11, 130, 256);
    run_traffic(200);
    wait_cycles(8);
    first_group = state.group_number;
    state.push_config(0, 0, 1, 0);
    state.push_unit_data(1);
    for (int token = 0; token < 8; token++)
      state.check_vector(first_group, 3, token, 32'h24000000, "block 0 of channel 3 with load 0's scale");
    run_traffic(200);

    // every end position in words 1 to 3, in both plane layouts
    for (int index = 0; index < 14; index++) begin
      format = index < 7 ? 0 : 3;
      length = 8 * (1 + index % 3) + 1 + index % 7;
      state.fill_banded_load(format, 2, 8 + state.load_count);
      state.push_load(format, 2, 0, 0, length);
      run_traffic(200);
      wait_cycles(8);
      state.push_config(index % 4, format, format == 3 ? 2 : 1, (state.load_count - 1) % 2);
      state.push_data(format == 3 ? 16 : 8, index % 4, STYLE_RANDOM);
      run_traffic(500);
    end
  endtask

  // A short load into an empty set ends while a group on that set waits, or while a packet that
  // selects it waits between groups, so the block 0 reads start in the cycle after its last
  // write. Every load has its own scale band, so a read that passes the staged word shows.
  task automatic test_scale_before_read();
    int beats;
    int set;
    int configs;
    bit waiting;

    state.fill_banded_load(0, 1, 0);
    state.push_load(0, 1, 0);
    state.fill_banded_load(0, 1, 1);
    state.push_load(0, 1, 0);
    state.push_config(0, 0, 1, 0);
    state.push_data(8, 0, STYLE_RANDOM);
    state.push_config(1, 0, 1, 1);
    state.push_data(8, 1, STYLE_RANDOM);
    run_traffic(1000);

    // Loads of eight beats go first, because shorter ones also end inside a scale word.
    for (int index = 0; index < 16; index++) begin
      beats = 8 - index / 2;
      waiting = index % 2 == 0;
      set = state.load_count % 2;
      state.withheld_load = state.load_count;
      state.fill_banded_load(0, 1, state.load_count);
      state.push_load(0, 1, 0, 0, beats);
      configs = state.act_config_count;
      state.push_config(index % 4, 0, 1, set);
      if (waiting)
        state.push_data(8, index % 4, STYLE_RANDOM);
      while (state.act_config_count == configs)
        step();
      wait_cycles(20);
      state.withheld_load = -1;
      if (!waiting) begin
        while (state.wgt_queue.size() > 0)
          step();
        wait_cycles(12);
        state.push_data(8, index % 4, STYLE_RANDOM);
      end
      run_traffic(500);
    end
  endtask

  // While one set loads at a beat per cycle, 24 packets that alternate the weight format of the
  // other set restart its next block 0 reads in every slot. Each round starts the burst at another
  // beat of the load modulo eight.
  task automatic test_restart_storm();
    int phases [4] = '{0, 3, 5, 6};
    int set;
    int first_beat;

    state.push_random_load(0, 32, 0);
    state.push_random_load(0, 32, 0);
    for (int round = 0; round < 4; round++) begin
      set = round % 2;
      first_beat = 1024 * (round + 1) + 16;
      while (state.act_queue.size() > 0 || state.act_tvalid || state.wgt_beat_count < first_beat
             || (state.wgt_beat_count - first_beat) % 8 != phases[round])
        step();
      state.push_config(round % 4, 0, 1, set);
      state.push_data(8, round % 4, STYLE_RANDOM);
      for (int packet = 0; packet < 24; packet++)
        state.push_config(round % 4, packet % 2 == 0 ? 3 : 0, 1, set);
      state.push_data(8, round % 4, STYLE_RANDOM);
      state.push_config(round % 4, 0, 32, 1 - set);
      state.push_data(256, round % 4, STYLE_RANDOM);
      if (round < 3)
        state.push_random_load(0, 32, 0);
    end
    run_traffic(3000);
  endtask

  // VECTORS

  localparam int CASE_ACT_BEATS = 8192;
  localparam int CASE_WGT_BEATS = 8192;
  localparam int CASE_RESULTS = 1024;

  logic [264:0] case_act [0:CASE_ACT_BEATS-1];
  logic [136:0] case_wgt [0:CASE_WGT_BEATS-1];
  logic [256:0] case_res [0:CASE_RESULTS-1];
  logic [31:0] case_length [0:2];

  string case_names [$] = '{
    "default_config", "config_between_groups", "config_within_group", "config_set_change_in_group",
    "config_switch_back", "nb_clamp", "format_switch_back_to_back", "format_switch_same_set", "first_group_set1",
    "set_switch_loads", "load_overlong", "edge_extremes", "edge_min_normal", "edge_cancellation", "edge_nan",
    "edge_overflow", "edge_scales", "review_vectors", "random_mix",
    "pair_e4m3_e4m3", "pair_e4m3_e3m2", "pair_e4m3_e2m3", "pair_e4m3_e2m1",
    "pair_e3m2_e4m3", "pair_e3m2_e3m2", "pair_e3m2_e2m3", "pair_e3m2_e2m1",
    "pair_e2m3_e4m3", "pair_e2m3_e3m2", "pair_e2m3_e2m3", "pair_e2m3_e2m1",
    "pair_e2m1_e4m3", "pair_e2m1_e3m2", "pair_e2m1_e2m3", "pair_e2m1_e2m1"
  };

  // The sustained cases are checked against the reference only, because the workload run drives the
  // same pattern and their 10,000 cycles would double this run.
  string reference_only_names [$] = '{"sustained_fp8", "sustained_fp4"};

  task automatic run_case(string name, bit drive);
    string path;
    int results;

    path = {"tests/cases/", name};
    case_length[0] = '1;
    case_length[1] = '1;
    case_length[2] = '1;
    $readmemh({path, ".len.hex"}, case_length);
    if ($isunknown({case_length[0], case_length[1], case_length[2]}) || case_length[0] > CASE_ACT_BEATS
        || case_length[1] > CASE_WGT_BEATS || case_length[2] > CASE_RESULTS) begin
      state.fail($sformatf("case %s: %s.len.hex missing, unreadable or oversized", name, path));
      return;
    end
    $readmemh({path, ".act.hex"}, case_act, 0, case_length[0] - 1);
    $readmemh({path, ".wgt.hex"}, case_wgt, 0, case_length[1] - 1);
    $readmemh({path, ".res.hex"}, case_res, 0, case_length[2] - 1);

    apply_reset(2);
    for (int beat = 0; beat < case_length[1]; beat++)
      state.push_wgt(case_wgt[beat][136], case_wgt[beat][135:128], case_wgt[beat][127:0], state.wgt_gap());
    for (int beat = 0; beat < case_length[0]; beat++)
      state.push_act(case_act[beat][264:256], case_act[beat][255:0], state.act_gap());

    // reference against the model
    results = state.expected.size();
    if (results != case_length[2])
      state.fail($sformatf("case %s: reference gives %0d result beats, the model %0d", name, results,
                           case_length[2]));
    for (int beat = 0; beat < results && beat < case_length[2]; beat++)
      if ({state.expected[beat].last, state.expected[beat].data} !== case_res[beat])
        state.fail($sformatf("case %s: reference and model differ at result beat %0d: %h against %h", name,
                             beat, {state.expected[beat].last, state.expected[beat].data}, case_res[beat]));
    if (drive)
      run_traffic(12000);
    else
      state.discard_stimulus();
  endtask

  task automatic test_vectors();
    string name;
    state.act_gap_percent = 20;
    state.wgt_gap_percent = 20;
    state.ready_percent = 70;
    if ($value$plusargs("case=%s", name)) begin
      run_case(name, 1);
    end else begin
      foreach (case_names[index])
        run_case(case_names[index], 1);
      foreach (reference_only_names[index])
        run_case(reference_only_names[index], 0);
    end
    $display("FIGURE vector_results %0d", state.result_count);
  endtask

  // MAIN

  initial begin
    string name;
    int seed;

    name = "formats";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    state = new(name, seed);
    if (PRODUCTS != 32)
      $display("BENCH note: PRODUCTS = %0d, rates scale with it", PRODUCTS);

    apply_reset(4);
    checking = 1;
    case (name)
      "formats": test_formats();
      "config": test_config();
      "sets": test_sets();
      "gaps": test_gaps();
      "backpressure": test_backpressure();
      "withheld_load": test_withheld_load();
      "reset": test_reset();
      "latency": test_latency();
      "idle": test_idle();
      "workload": test_workload();
      "rates": test_rates();
      "vectors": test_vectors();
      "partial_scale_word": test_partial_scale_word();
      "scale_before_read": test_scale_before_read();
      "restart_storm": test_restart_storm();
      default: state.fail($sformatf("unknown test %s", name));
    endcase
    finish_run();
  end

  // ASSERTIONS

  bit checking = 0;

  result_held: assert property (@(posedge clk) disable iff (!rst_n || !checking)
                                res_tvalid && !res_tready |=> res_tvalid && $stable(res_tdata) && $stable(res_tlast));

  outputs_known: assert property (@(posedge clk) disable iff (!checking)
                                  !$isunknown({act_tready, wgt_tready, res_tvalid}));

  // WATCHDOG

  initial begin
    #(2_000_000.0 * period_ns);
    $display("BENCH FAIL watchdog: run still going after 2,000,000 cycles");
    $finish;
  end

endmodule
