`timescale 1ns/1ps

// Reset from an unknown four-state start, after which control outputs and state must be known.
module reset_x_tb;

  localparam int SETTLE = 4;        // edges before the pulse, all state unknown
  localparam int RELEASE = 3;       // edges from the pulse's end until reset has left every register
  localparam int WATCH = 64;        // edges checked after the pulse

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic checking = 1'b0;
  int   pulse = 1;
  int   failures = 0;
  int   gate_edges = 0;           // clock gate edges seen while checking

  // DESIGN
`ifdef RESET_TILE
  wire [255:0] res_out;
  wire [3:0]   scan_out;

  mxu_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .act_data  (256'd0),
    .act_scale (8'd0),
    .act_valid (1'b0),
    .act_token (3'd0),
    .act_first (1'b0),
    .act_last  (1'b0),
    .act_wswap (1'b0),
    .act_fmt   (2'd0),
    .wgt_data  (256'd0),
    .wgt_scale (8'd0),
    .wgt_fmt   (2'd0),
    .wgt_load  (1'b0),
    .res_in    (256'd0),
    .res_out   (res_out),
    .res_shift (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  wire [3:0] controls = 4'd0;
`else
  wire         act_tready;
  wire         wgt_tready;
  wire [255:0] res_tdata;
  wire         res_tvalid;
  wire         res_tlast;
  wire [15:0]  scan_out;

  galloon_mxu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_tdata  (256'd0),
    .act_tuser  (9'd0),
    .act_tvalid (1'b0),
    .act_tready (act_tready),
    .wgt_tdata  (128'd0),
    .wgt_tuser  (8'd0),
    .wgt_tvalid (1'b0),
    .wgt_tlast  (1'b0),
    .wgt_tready (wgt_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  wire [3:0] controls = {act_tready, wgt_tready, res_tvalid, res_tlast};

  // TILE CONTROL STATE
  // The registers that steer each tile's clock gates and its copy strobe.
`define TILE_STATE_KNOWN(tile) !$isunknown({ \
    dut.tile.valid_5, dut.tile.valid_6, dut.tile.valid_7, dut.tile.valid_8, dut.tile.valid_9, dut.tile.valid_10, \
    dut.tile.last_5, dut.tile.last_6, dut.tile.last_7, dut.tile.last_8, dut.tile.last_9, dut.tile.last_10, \
    dut.tile.u_accumulator.valid_11, dut.tile.u_accumulator.valid_12, \
    dut.tile.u_accumulator.valid_13, dut.tile.u_accumulator.valid_14, \
    dut.tile.u_accumulator.last_11, dut.tile.u_accumulator.last_12, \
    dut.tile.u_accumulator.last_13, dut.tile.u_accumulator.last_14, \
    dut.tile.u_accumulator.write_token_15, dut.tile.u_accumulator.copy_select_15, \
    dut.tile.u_accumulator.shift_16})

  wire [15:0] tile_state_known = {
    `TILE_STATE_KNOWN(u_tile_15), `TILE_STATE_KNOWN(u_tile_14), `TILE_STATE_KNOWN(u_tile_13), `TILE_STATE_KNOWN(u_tile_12),
    `TILE_STATE_KNOWN(u_tile_11), `TILE_STATE_KNOWN(u_tile_10), `TILE_STATE_KNOWN(u_tile_9), `TILE_STATE_KNOWN(u_tile_8),
    `TILE_STATE_KNOWN(u_tile_7), `TILE_STATE_KNOWN(u_tile_6), `TILE_STATE_KNOWN(u_tile_5), `TILE_STATE_KNOWN(u_tile_4),
    `TILE_STATE_KNOWN(u_tile_3), `TILE_STATE_KNOWN(u_tile_2), `TILE_STATE_KNOWN(u_tile_1), `TILE_STATE_KNOWN(u_tile_0)};
`endif

  // CLOCK
  task automatic edge_once();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // RUN
  // rst_n is sampled low at edges E to E + pulse - 1. The handshake outputs must be known after
  // every edge from E on, and res_tlast, which carries no reset of its own, from the edge that
  // opens the ports (E + pulse + 2).
  initial begin
    void'($value$plusargs("pulse=%d", pulse));
    repeat (SETTLE)
      edge_once();

    rst_n = 1'b0;
    for (int cycle = 0; cycle < pulse + WATCH; cycle++) begin
      if (cycle == pulse)
        rst_n = 1'b1;
      if (cycle == pulse + RELEASE)
        checking = 1'b1;
      edge_once();
      if ($isunknown(cycle < pulse + 2 ? controls & 4'b1110 : controls)) begin
        failures++;
        if (failures <= 5)
          $error("control outputs {act_tready, wgt_tready, res_tvalid, res_tlast} = %b after edge E+%0d",
                 controls, cycle);
      end
    end

`ifndef RESET_TILE
    for (int tile = 0; tile < 16; tile++)
      if (!tile_state_known[tile]) begin
        failures++;
        $error("tile %0d control state unknown %0d edges after a %0d-cycle reset", tile, WATCH, pulse);
      end
`endif

    if (failures == 0)
      $display("RESET PASS %0d-cycle pulse, %0d edges watched, %0d clock gate edges", pulse, WATCH, gate_edges);
    else
      $display("RESET FAIL %0d-cycle pulse, %0d faults", pulse, failures);
    $finish;
  end

endmodule
