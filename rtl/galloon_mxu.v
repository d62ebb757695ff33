// Block-scaled MX dot-product unit with sixteen output channel tiles.
`include "mxu_params.vh"

module galloon_mxu (
  input  wire         clk,
  input  wire         rst_n,

  // ACTIVATIONS
  input  wire [255:0] act_tdata,
  input  wire [8:0]   act_tuser,
  input  wire         act_tvalid,
  output wire         act_tready,

  // WEIGHTS
  input  wire [127:0] wgt_tdata,
  input  wire [7:0]   wgt_tuser,
  input  wire         wgt_tvalid,
  input  wire         wgt_tlast,
  output wire         wgt_tready,

  // RESULTS
  output wire [255:0] res_tdata,
  output wire         res_tvalid,
  output wire         res_tlast,
  input  wire         res_tready,

  // SCAN
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // RESET
  // The port register resets the top, one register per tile row resets the tiles. The
  // ready and valid outputs stay low from the first edge that samples rst_n low until
  // the row registers have been released.
  reg       reset_port;
  reg [3:0] reset_row;

  always @(posedge clk) begin
    reset_port <= rst_n;
    reset_row <= {4{reset_port}};
  end

  wire ready_block = !rst_n || !reset_port || !(&reset_row);

  // PORT REGISTERS
  reg [264:0] act_port_beat;
  reg         act_port_valid;
  reg [127:0] wgt_port_data;
  reg [7:0]   wgt_port_scale;
  reg         wgt_port_last;
  reg         wgt_port_valid;

  always @(posedge clk) begin
    act_port_beat <= {act_tuser, act_tdata};
    wgt_port_data <= wgt_tdata;
    wgt_port_scale <= wgt_tuser;
    wgt_port_last <= wgt_tlast;
  end

  always @(posedge clk)
    if (!reset_port) begin
      act_port_valid <= 1'b0;
      wgt_port_valid <= 1'b0;
    end else begin
      act_port_valid <= act_tvalid && act_tready;
      wgt_port_valid <= wgt_tvalid && wgt_tready;
    end

  // ACTIVATION QUEUE
  wire         head_valid;
  wire [264:0] head_beat;
  wire         pop;

  mxu_act_queue u_act_queue (
    .clk         (clk),
    .rst_n       (reset_port),
    .ready_block (ready_block),
    .scan_en     (scan_en),
    .port_beat   (act_port_beat),
    .port_valid  (act_port_valid),
    .pop         (pop),
    .act_tready  (act_tready),
    .head_valid  (head_valid),
    .head_beat   (head_beat)
  );

  // CONFIGURATION
  wire       config_take;
  wire [1:0] pending_act_format;
  wire [1:0] pending_weight_format;
  wire [5:0] pending_last_block;
  wire       pending_single_block;
  wire       pending_set;

  mxu_config_decoder u_config_decoder (
    .clk           (clk),
    .rst_n         (reset_port),
    .take          (config_take),
    .fields        (head_beat[16:0]),
    .act_format    (pending_act_format),
    .weight_format (pending_weight_format),
    .last_block    (pending_last_block),
    .single_block  (pending_single_block),
    .weight_set    (pending_set)
  );

  // SEQUENCER
  wire [255:0] issue_data;
  wire [7:0]   issue_scale;
  wire         issue_valid;
  wire [2:0]   issue_token;
  wire         issue_first;
  wire         issue_last;
  wire         issue_wswap;
  wire [1:0]   issue_format;
  wire         read_valid;
  wire         read_set;
  wire [1:0]   read_format;
  wire [5:0]   read_block;
  wire [2:0]   read_slot;
  wire         read_restart;
  wire         load_write;
  wire         load_first;
  wire         load_last;
  wire         load_set;
  wire [1:0]   scale_busy;
  wire [1:0]   set_writable;
  wire [1:0]   set_releasing;
  wire         result_sent;
  wire [3:0]   res_shift;
  wire         unload_valid;
  wire [1:0]   unload_row;
  wire         unload_last;
  wire [15:0]  tile_enable;

  localparam integer RESULT_ENTRIES = 16;   // collector buffer depth

  mxu_sequencer #(
    .CREDITS (RESULT_ENTRIES + 1)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (reset_port),
    .row_rst_n             (reset_row),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_beat             (head_beat),
    .pop                   (pop),
    .pending_act_format    (pending_act_format),
    .pending_weight_format (pending_weight_format),
    .pending_last_block    (pending_last_block),
    .pending_single_block  (pending_single_block),
    .pending_set           (pending_set),
    .config_take           (config_take),
    .issue_data            (issue_data),
    .issue_scale           (issue_scale),
    .issue_valid           (issue_valid),
    .issue_token           (issue_token),
    .issue_first           (issue_first),
    .issue_last            (issue_last),
    .issue_wswap           (issue_wswap),
    .issue_format          (issue_format),
    .read_valid            (read_valid),
    .read_set              (read_set),
    .read_format           (read_format),
    .read_block            (read_block),
    .read_slot             (read_slot),
    .read_restart          (read_restart),
    .load_write            (load_write),
    .load_first            (load_first),
    .load_last             (load_last),
    .load_set              (load_set),
    .scale_busy            (scale_busy),
    .set_writable          (set_writable),
    .set_releasing         (set_releasing),
    .result_sent           (result_sent),
    .res_shift             (res_shift),
    .unload_valid          (unload_valid),
    .unload_row            (unload_row),
    .unload_last           (unload_last),
    .tile_enable           (tile_enable)
  );

  // BROADCAST
  wire [1023:0] row_act_data;
  wire [31:0]   row_act_scale;
  wire [3:0]    row_act_valid;
  wire [11:0]   row_act_token;
  wire [3:0]    row_act_first;
  wire [3:0]    row_act_last;
  wire [3:0]    row_act_wswap;
  wire [7:0]    row_act_format;

  mxu_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (reset_port),
    .scan_en      (scan_en),
    .issue_data   (issue_data),
    .issue_scale  (issue_scale),
    .issue_valid  (issue_valid),
    .issue_token  (issue_token),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .issue_wswap  (issue_wswap),
    .issue_format (issue_format),
    .row_data     (row_act_data),
    .row_scale    (row_act_scale),
    .row_valid    (row_act_valid),
    .row_token    (row_act_token),
    .row_first    (row_act_first),
    .row_last     (row_act_last),
    .row_wswap    (row_act_wswap),
    .row_format   (row_act_format)
  );

  // WEIGHT LOADER
  wire [7:0]   write_enable;
  wire [7:0]   write_address;
  wire [127:0] write_data;
  wire         scale_request;
  wire         scale_merge;
  wire         merge_ready;
  wire [63:0]  merge_data;
  wire [7:0]   scale_address;
  wire [63:0]  scale_data;
  wire         scale_done;

  mxu_weight_loader u_weight_loader (
    .clk           (clk),
    .rst_n         (reset_port),
    .ready_block   (ready_block),
    .scan_en       (scan_en),
    .port_data     (wgt_port_data),
    .port_scale    (wgt_port_scale),
    .port_last     (wgt_port_last),
    .port_valid    (wgt_port_valid),
    .wgt_tvalid    (wgt_tvalid),
    .wgt_tlast     (wgt_tlast),
    .wgt_tready    (wgt_tready),
    .set_writable  (set_writable),
    .set_releasing (set_releasing),
    .load_write    (load_write),
    .load_first    (load_first),
    .load_last     (load_last),
    .load_set      (load_set),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .scale_request (scale_request),
    .scale_merge   (scale_merge),
    .scale_address (scale_address),
    .scale_data    (scale_data),
    .scale_done    (scale_done),
    .merge_ready   (merge_ready),
    .merge_data    (merge_data),
    .scale_busy    (scale_busy)
  );

  // WEIGHT READER
  wire [7:0]    plane_ce;
  wire [7:0]    plane_we;
  wire [15:0]   plane_address;
  wire [127:0]  plane_wdata;
  wire [1023:0] plane_rdata;
  wire          scale_ce;
  wire          scale_we;
  wire [7:0]    scale_sram_address;
  wire [63:0]   scale_wdata;
  wire [63:0]   scale_rdata;
  wire [1023:0] row_wgt_data;
  wire [31:0]   row_wgt_scale;
  wire [7:0]    row_wgt_format;
  wire [15:0]   row_wgt_load;
  wire          row_wgt_restart;

  mxu_weight_reader u_weight_reader (
    .clk                (clk),
    .rst_n              (reset_port),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_set           (read_set),
    .read_format        (read_format),
    .read_block         (read_block),
    .read_slot          (read_slot),
    .read_restart       (read_restart),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .scale_request      (scale_request),
    .scale_merge        (scale_merge),
    .scale_address      (scale_address),
    .scale_data         (scale_data),
    .scale_busy         (scale_busy),
    .scale_done         (scale_done),
    .merge_ready        (merge_ready),
    .merge_data         (merge_data),
    .plane_ce           (plane_ce),
    .plane_we           (plane_we),
    .plane_address      (plane_address),
    .plane_wdata        (plane_wdata),
    .plane_rdata        (plane_rdata),
    .scale_ce           (scale_ce),
    .scale_we           (scale_we),
    .scale_sram_address (scale_sram_address),
    .scale_wdata        (scale_wdata),
    .scale_rdata        (scale_rdata),
    .row_data           (row_wgt_data),
    .row_scale          (row_wgt_scale),
    .row_format         (row_wgt_format),
    .row_load           (row_wgt_load),
    .row_restart        (row_wgt_restart)
  );

  // SRAMS
  // Set 0 is W0 to W3, set 1 is W4 to W7. The scale SRAM holds set 0 in words 0 to 127.
  genvar plane;

  generate
    for (plane = 0; plane < 8; plane = plane + 1) begin : planes
      mxu_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (plane_ce[plane]),
        .we    (plane_we[plane]),
        .addr  (plane_address[8*(plane/4) +: 8]),
        .wdata (plane_wdata),
        .rdata (plane_rdata[128*plane +: 128])
      );
    end
  endgenerate

  mxu_sram_256x64 u_sram_scale (
    .clk   (clk),
    .ce    (scale_ce),
    .we    (scale_we),
    .addr  (scale_sram_address),
    .wdata (scale_wdata),
    .rdata (scale_rdata)
  );

  // TILES
  // Tile N serves channel N in row N/4. Within a row the lowest channel is easternmost,
  // so the shadow and scan chains run from tile 4r+3 to tile 4r.
  wire [255:0] tile_res_out [0:15];
  wire [3:0]   tile_scan_out [0:15];
  wire [15:0]  tile_clk;

  genvar tile;

  // Chain inputs: the westmost tile of a row takes the row's scan inputs and an empty shadow
  wire [255:0] tile_res_in [0:15];
  wire [3:0]   tile_scan_in [0:15];

  generate
    for (tile = 0; tile < 16; tile = tile + 1) begin : chain_inputs
      if (tile % 4 == 3) begin : west_end
        assign tile_res_in[tile] = 256'd0;
        assign tile_scan_in[tile] = scan_in[4*(tile/4) +: 4];
      end else begin : chained
        assign tile_res_in[tile] = tile_res_out[tile + 1];
        assign tile_scan_in[tile] = tile_scan_out[tile + 1];
      end
    end
  endgenerate

  // TILE 0
  mxu_clock_gate u_tile_gate_0 (
    .clk         (clk),
    .enable      (tile_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  mxu_tile u_tile_0 (
    .clk       (tile_clk[0]),
    .rst_n     (reset_row[0]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[255:0]),
    .act_scale (row_act_scale[7:0]),
    .act_valid (row_act_valid[0]),
    .act_token (row_act_token[2:0]),
    .act_first (row_act_first[0]),
    .act_last  (row_act_last[0]),
    .act_wswap (row_act_wswap[0]),
    .act_fmt   (row_act_format[1:0]),
    .wgt_data  (row_wgt_data[255:0]),
    .wgt_scale (row_wgt_scale[7:0]),
    .wgt_fmt   (row_wgt_format[1:0]),
    .wgt_load  (row_wgt_load[0]),
    .res_in    (tile_res_in[0]),
    .res_out   (tile_res_out[0]),
    .res_shift (res_shift[0]),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  // TILE 1
  mxu_clock_gate u_tile_gate_1 (
    .clk         (clk),
    .enable      (tile_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  mxu_tile u_tile_1 (
    .clk       (tile_clk[1]),
    .rst_n     (reset_row[0]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[255:0]),
    .act_scale (row_act_scale[7:0]),
    .act_valid (row_act_valid[0]),
    .act_token (row_act_token[2:0]),
    .act_first (row_act_first[0]),
    .act_last  (row_act_last[0]),
    .act_wswap (row_act_wswap[0]),
    .act_fmt   (row_act_format[1:0]),
    .wgt_data  (row_wgt_data[255:0]),
    .wgt_scale (row_wgt_scale[7:0]),
    .wgt_fmt   (row_wgt_format[1:0]),
    .wgt_load  (row_wgt_load[1]),
    .res_in    (tile_res_in[1]),
    .res_out   (tile_res_out[1]),
    .res_shift (res_shift[0]),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  // TILE 2
  mxu_clock_gate u_tile_gate_2 (
    .clk         (clk),
    .enable      (tile_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  mxu_tile u_tile_2 (
    .clk       (tile_clk[2]),
    .rst_n     (reset_row[0]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[255:0]),
    .act_scale (row_act_scale[7:0]),
    .act_valid (row_act_valid[0]),
    .act_token (row_act_token[2:0]),
    .act_first (row_act_first[0]),
    .act_last  (row_act_last[0]),
    .act_wswap (row_act_wswap[0]),
    .act_fmt   (row_act_format[1:0]),
    .wgt_data  (row_wgt_data[255:0]),
    .wgt_scale (row_wgt_scale[7:0]),
    .wgt_fmt   (row_wgt_format[1:0]),
    .wgt_load  (row_wgt_load[2]),
    .res_in    (tile_res_in[2]),
    .res_out   (tile_res_out[2]),
    .res_shift (res_shift[0]),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  // TILE 3
  mxu_clock_gate u_tile_gate_3 (
    .clk         (clk),
    .enable      (tile_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  mxu_tile u_tile_3 (
    .clk       (tile_clk[3]),
    .rst_n     (reset_row[0]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[255:0]),
    .act_scale (row_act_scale[7:0]),
    .act_valid (row_act_valid[0]),
    .act_token (row_act_token[2:0]),
    .act_first (row_act_first[0]),
    .act_last  (row_act_last[0]),
    .act_wswap (row_act_wswap[0]),
    .act_fmt   (row_act_format[1:0]),
    .wgt_data  (row_wgt_data[255:0]),
    .wgt_scale (row_wgt_scale[7:0]),
    .wgt_fmt   (row_wgt_format[1:0]),
    .wgt_load  (row_wgt_load[3]),
    .res_in    (tile_res_in[3]),
    .res_out   (tile_res_out[3]),
    .res_shift (res_shift[0]),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  // TILE 4
  mxu_clock_gate u_tile_gate_4 (
    .clk         (clk),
    .enable      (tile_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  mxu_tile u_tile_4 (
    .clk       (tile_clk[4]),
    .rst_n     (reset_row[1]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[511:256]),
    .act_scale (row_act_scale[15:8]),
    .act_valid (row_act_valid[1]),
    .act_token (row_act_token[5:3]),
    .act_first (row_act_first[1]),
    .act_last  (row_act_last[1]),
    .act_wswap (row_act_wswap[1]),
    .act_fmt   (row_act_format[3:2]),
    .wgt_data  (row_wgt_data[511:256]),
    .wgt_scale (row_wgt_scale[15:8]),
    .wgt_fmt   (row_wgt_format[3:2]),
    .wgt_load  (row_wgt_load[4]),
    .res_in    (tile_res_in[4]),
    .res_out   (tile_res_out[4]),
    .res_shift (res_shift[1]),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  // TILE 5
  mxu_clock_gate u_tile_gate_5 (
    .clk         (clk),
    .enable      (tile_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  mxu_tile u_tile_5 (
    .clk       (tile_clk[5]),
    .rst_n     (reset_row[1]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[511:256]),
    .act_scale (row_act_scale[15:8]),
    .act_valid (row_act_valid[1]),
    .act_token (row_act_token[5:3]),
    .act_first (row_act_first[1]),
    .act_last  (row_act_last[1]),
    .act_wswap (row_act_wswap[1]),
    .act_fmt   (row_act_format[3:2]),
    .wgt_data  (row_wgt_data[511:256]),
    .wgt_scale (row_wgt_scale[15:8]),
    .wgt_fmt   (row_wgt_format[3:2]),
    .wgt_load  (row_wgt_load[5]),
    .res_in    (tile_res_in[5]),
    .res_out   (tile_res_out[5]),
    .res_shift (res_shift[1]),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  // TILE 6
  mxu_clock_gate u_tile_gate_6 (
    .clk         (clk),
    .enable      (tile_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  mxu_tile u_tile_6 (
    .clk       (tile_clk[6]),
    .rst_n     (reset_row[1]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[511:256]),
    .act_scale (row_act_scale[15:8]),
    .act_valid (row_act_valid[1]),
    .act_token (row_act_token[5:3]),
    .act_first (row_act_first[1]),
    .act_last  (row_act_last[1]),
    .act_wswap (row_act_wswap[1]),
    .act_fmt   (row_act_format[3:2]),
    .wgt_data  (row_wgt_data[511:256]),
    .wgt_scale (row_wgt_scale[15:8]),
    .wgt_fmt   (row_wgt_format[3:2]),
    .wgt_load  (row_wgt_load[6]),
    .res_in    (tile_res_in[6]),
    .res_out   (tile_res_out[6]),
    .res_shift (res_shift[1]),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  // TILE 7
  mxu_clock_gate u_tile_gate_7 (
    .clk         (clk),
    .enable      (tile_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  mxu_tile u_tile_7 (
    .clk       (tile_clk[7]),
    .rst_n     (reset_row[1]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[511:256]),
    .act_scale (row_act_scale[15:8]),
    .act_valid (row_act_valid[1]),
    .act_token (row_act_token[5:3]),
    .act_first (row_act_first[1]),
    .act_last  (row_act_last[1]),
    .act_wswap (row_act_wswap[1]),
    .act_fmt   (row_act_format[3:2]),
    .wgt_data  (row_wgt_data[511:256]),
    .wgt_scale (row_wgt_scale[15:8]),
    .wgt_fmt   (row_wgt_format[3:2]),
    .wgt_load  (row_wgt_load[7]),
    .res_in    (tile_res_in[7]),
    .res_out   (tile_res_out[7]),
    .res_shift (res_shift[1]),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  // TILE 8
  mxu_clock_gate u_tile_gate_8 (
    .clk         (clk),
    .enable      (tile_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[8])
  );

  mxu_tile u_tile_8 (
    .clk       (tile_clk[8]),
    .rst_n     (reset_row[2]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[767:512]),
    .act_scale (row_act_scale[23:16]),
    .act_valid (row_act_valid[2]),
    .act_token (row_act_token[8:6]),
    .act_first (row_act_first[2]),
    .act_last  (row_act_last[2]),
    .act_wswap (row_act_wswap[2]),
    .act_fmt   (row_act_format[5:4]),
    .wgt_data  (row_wgt_data[767:512]),
    .wgt_scale (row_wgt_scale[23:16]),
    .wgt_fmt   (row_wgt_format[5:4]),
    .wgt_load  (row_wgt_load[8]),
    .res_in    (tile_res_in[8]),
    .res_out   (tile_res_out[8]),
    .res_shift (res_shift[2]),
    .scan_in   (tile_scan_in[8]),
    .scan_out  (tile_scan_out[8])
  );

  // TILE 9
  mxu_clock_gate u_tile_gate_9 (
    .clk         (clk),
    .enable      (tile_enable[9]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[9])
  );

  mxu_tile u_tile_9 (
    .clk       (tile_clk[9]),
    .rst_n     (reset_row[2]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[767:512]),
    .act_scale (row_act_scale[23:16]),
    .act_valid (row_act_valid[2]),
    .act_token (row_act_token[8:6]),
    .act_first (row_act_first[2]),
    .act_last  (row_act_last[2]),
    .act_wswap (row_act_wswap[2]),
    .act_fmt   (row_act_format[5:4]),
    .wgt_data  (row_wgt_data[767:512]),
    .wgt_scale (row_wgt_scale[23:16]),
    .wgt_fmt   (row_wgt_format[5:4]),
    .wgt_load  (row_wgt_load[9]),
    .res_in    (tile_res_in[9]),
    .res_out   (tile_res_out[9]),
    .res_shift (res_shift[2]),
    .scan_in   (tile_scan_in[9]),
    .scan_out  (tile_scan_out[9])
  );

  // TILE 10
  mxu_clock_gate u_tile_gate_10 (
    .clk         (clk),
    .enable      (tile_enable[10]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[10])
  );

  mxu_tile u_tile_10 (
    .clk       (tile_clk[10]),
    .rst_n     (reset_row[2]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[767:512]),
    .act_scale (row_act_scale[23:16]),
    .act_valid (row_act_valid[2]),
    .act_token (row_act_token[8:6]),
    .act_first (row_act_first[2]),
    .act_last  (row_act_last[2]),
    .act_wswap (row_act_wswap[2]),
    .act_fmt   (row_act_format[5:4]),
    .wgt_data  (row_wgt_data[767:512]),
    .wgt_scale (row_wgt_scale[23:16]),
    .wgt_fmt   (row_wgt_format[5:4]),
    .wgt_load  (row_wgt_load[10]),
    .res_in    (tile_res_in[10]),
    .res_out   (tile_res_out[10]),
    .res_shift (res_shift[2]),
    .scan_in   (tile_scan_in[10]),
    .scan_out  (tile_scan_out[10])
  );

  // TILE 11
  mxu_clock_gate u_tile_gate_11 (
    .clk         (clk),
    .enable      (tile_enable[11]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[11])
  );

  mxu_tile u_tile_11 (
    .clk       (tile_clk[11]),
    .rst_n     (reset_row[2]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[767:512]),
    .act_scale (row_act_scale[23:16]),
    .act_valid (row_act_valid[2]),
    .act_token (row_act_token[8:6]),
    .act_first (row_act_first[2]),
    .act_last  (row_act_last[2]),
    .act_wswap (row_act_wswap[2]),
    .act_fmt   (row_act_format[5:4]),
    .wgt_data  (row_wgt_data[767:512]),
    .wgt_scale (row_wgt_scale[23:16]),
    .wgt_fmt   (row_wgt_format[5:4]),
    .wgt_load  (row_wgt_load[11]),
    .res_in    (tile_res_in[11]),
    .res_out   (tile_res_out[11]),
    .res_shift (res_shift[2]),
    .scan_in   (tile_scan_in[11]),
    .scan_out  (tile_scan_out[11])
  );

  // TILE 12
  mxu_clock_gate u_tile_gate_12 (
    .clk         (clk),
    .enable      (tile_enable[12]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[12])
  );

  mxu_tile u_tile_12 (
    .clk       (tile_clk[12]),
    .rst_n     (reset_row[3]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[1023:768]),
    .act_scale (row_act_scale[31:24]),
    .act_valid (row_act_valid[3]),
    .act_token (row_act_token[11:9]),
    .act_first (row_act_first[3]),
    .act_last  (row_act_last[3]),
    .act_wswap (row_act_wswap[3]),
    .act_fmt   (row_act_format[7:6]),
    .wgt_data  (row_wgt_data[1023:768]),
    .wgt_scale (row_wgt_scale[31:24]),
    .wgt_fmt   (row_wgt_format[7:6]),
    .wgt_load  (row_wgt_load[12]),
    .res_in    (tile_res_in[12]),
    .res_out   (tile_res_out[12]),
    .res_shift (res_shift[3]),
    .scan_in   (tile_scan_in[12]),
    .scan_out  (tile_scan_out[12])
  );

  // TILE 13
  mxu_clock_gate u_tile_gate_13 (
    .clk         (clk),
    .enable      (tile_enable[13]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[13])
  );

  mxu_tile u_tile_13 (
    .clk       (tile_clk[13]),
    .rst_n     (reset_row[3]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[1023:768]),
    .act_scale (row_act_scale[31:24]),
    .act_valid (row_act_valid[3]),
    .act_token (row_act_token[11:9]),
    .act_first (row_act_first[3]),
    .act_last  (row_act_last[3]),
    .act_wswap (row_act_wswap[3]),
    .act_fmt   (row_act_format[7:6]),
    .wgt_data  (row_wgt_data[1023:768]),
    .wgt_scale (row_wgt_scale[31:24]),
    .wgt_fmt   (row_wgt_format[7:6]),
    .wgt_load  (row_wgt_load[13]),
    .res_in    (tile_res_in[13]),
    .res_out   (tile_res_out[13]),
    .res_shift (res_shift[3]),
    .scan_in   (tile_scan_in[13]),
    .scan_out  (tile_scan_out[13])
  );

  // TILE 14
  mxu_clock_gate u_tile_gate_14 (
    .clk         (clk),
    .enable      (tile_enable[14]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[14])
  );

  mxu_tile u_tile_14 (
    .clk       (tile_clk[14]),
    .rst_n     (reset_row[3]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[1023:768]),
    .act_scale (row_act_scale[31:24]),
    .act_valid (row_act_valid[3]),
    .act_token (row_act_token[11:9]),
    .act_first (row_act_first[3]),
    .act_last  (row_act_last[3]),
    .act_wswap (row_act_wswap[3]),
    .act_fmt   (row_act_format[7:6]),
    .wgt_data  (row_wgt_data[1023:768]),
    .wgt_scale (row_wgt_scale[31:24]),
    .wgt_fmt   (row_wgt_format[7:6]),
    .wgt_load  (row_wgt_load[14]),
    .res_in    (tile_res_in[14]),
    .res_out   (tile_res_out[14]),
    .res_shift (res_shift[3]),
    .scan_in   (tile_scan_in[14]),
    .scan_out  (tile_scan_out[14])
  );

  // TILE 15
  mxu_clock_gate u_tile_gate_15 (
    .clk         (clk),
    .enable      (tile_enable[15]),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[15])
  );

  mxu_tile u_tile_15 (
    .clk       (tile_clk[15]),
    .rst_n     (reset_row[3]),
    .scan_en   (scan_en),
    .act_data  (row_act_data[1023:768]),
    .act_scale (row_act_scale[31:24]),
    .act_valid (row_act_valid[3]),
    .act_token (row_act_token[11:9]),
    .act_first (row_act_first[3]),
    .act_last  (row_act_last[3]),
    .act_wswap (row_act_wswap[3]),
    .act_fmt   (row_act_format[7:6]),
    .wgt_data  (row_wgt_data[1023:768]),
    .wgt_scale (row_wgt_scale[31:24]),
    .wgt_fmt   (row_wgt_format[7:6]),
    .wgt_load  (row_wgt_load[15]),
    .res_in    (tile_res_in[15]),
    .res_out   (tile_res_out[15]),
    .res_shift (res_shift[3]),
    .scan_in   (tile_scan_in[15]),
    .scan_out  (tile_scan_out[15])
  );

  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : row_ends
      assign scan_out[4*tile +: 4] = tile_scan_out[4*tile];
    end
  endgenerate

  // RESULT COLLECTOR
  wire [1023:0] chain_out = {tile_res_out[12], tile_res_out[8], tile_res_out[4], tile_res_out[0]};

  mxu_result_collector #(
    .ENTRIES (RESULT_ENTRIES)
  ) u_result_collector (
    .clk           (clk),
    .rst_n         (reset_port),
    .ready_block   (ready_block),
    .scan_en       (scan_en),
    .chain_out     (chain_out),
    .unload_valid  (unload_valid),
    .unload_row    (unload_row),
    .unload_last   (unload_last),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .result_sent   (result_sent)
  );

  // CHECKS
  // Checks start after the first reset, because registers hold arbitrary values before it.
  reg checks_armed = 1'b0;

  always @(posedge clk)
    if (!reset_port)
      checks_armed <= 1'b1;

  // Between two swaps a tile's next weight register is loaded once, except when a changed
  // configuration restarts the reads of the next group's first block.
  reg [3:0]  swap_at_tile;
  reg [15:0] loaded_since_swap;

  always @(posedge clk)
    if (!reset_port)
      swap_at_tile <= 4'd0;
    else
      swap_at_tile <= row_act_valid & row_act_wswap;

  generate
    for (tile = 0; tile < 16; tile = tile + 1) begin : load_checks
      wire swap_now = swap_at_tile[tile / 4];
      wire load_now = row_wgt_load[tile];

      always @(posedge clk)
        if (!reset_port)
          loaded_since_swap[tile] <= 1'b0;
        else if (swap_now || row_wgt_restart)
          loaded_since_swap[tile] <= load_now;
        else
          loaded_since_swap[tile] <= loaded_since_swap[tile] || load_now;

      always @(posedge clk)
        if (reset_port && checks_armed)
          assert (!(load_now && loaded_since_swap[tile] && !swap_now && !row_wgt_restart));
    end
  endgenerate

endmodule
