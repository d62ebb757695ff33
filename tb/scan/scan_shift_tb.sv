`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist, at the tile or at the top.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 64;       // bits checked beyond the longest chain
  localparam int LIMIT = 16384;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  wire [255:0] res_tdata;
  wire         act_tready;
  wire         wgt_tready;
  wire         res_tvalid;
  wire         res_tlast;

  galloon_mxu dut (
    .clk        (clk),
    .rst_n      (1'b1),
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
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  wire [255:0] res_out;

  mxu_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int cycles;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]))
        $fatal(1, "SCAN FAIL no expected length for chain %0d", chain);
      cycles = (expected[chain] > cycles) ? expected[chain] : cycles;
    end
    cycles = cycles + WINDOW;
    if (cycles > LIMIT)
      $fatal(1, "SCAN FAIL chains longer than the bench holds (%0d cycles)", cycles);
  end

  // SHIFT
  // Bit k goes in before edge k + 1 and scan_out is read after it, so a chain of n flops gives
  // bit k - n + 1 after edge k, inverted when n is odd, because every flop has only QN.
  logic [CHAINS-1:0] sent [LIMIT];
  logic [CHAINS-1:0] seen [LIMIT];

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
      #4 clk = 1'b1;
      #4 seen[cycle] = scan_out;
      #1 clk = 1'b0;
      #1;
    end
    check_chains();
    $finish;
  end

  // LENGTH AND POLARITY
  // A delay matches when every bit after it came out as it went in. The 64 random bits beyond the
  // longest chain make a false match unlikely.
  function automatic bit shifts_through(int chain, int delay, bit inverted);
    for (int cycle = delay - 1; cycle < cycles; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_chains();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = expected[chain];
      bit inverted = length[0];
      int found = 0;
      bit found_inverted;
      int known = 0;
      if (shifts_through(chain, length, inverted)) begin
        $display("chain %0d length %0d %s PASS", chain, length, inverted ? "inverted" : "not inverted");
        continue;
      end
      for (int delay = 1; delay <= cycles - WINDOW && found == 0; delay++)
        for (int polarity = 0; polarity < 2 && found == 0; polarity++)
          if (shifts_through(chain, delay, polarity[0])) begin
            found = delay;
            found_inverted = polarity[0];
          end
      for (int cycle = 0; cycle < cycles; cycle++)
        known += !$isunknown(seen[cycle][chain]);
      if (found != 0)
        $error("chain %0d FAIL expected %0d flops %s, shifts through %0d %s", chain, length,
               inverted ? "inverted" : "not inverted", found, found_inverted ? "inverted" : "not inverted");
      else
        $error("chain %0d FAIL expected %0d flops, scan_out follows scan_in at no delay (known after %0d of %0d edges)",
               chain, length, known, cycles);
      failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains broken", failed, CHAINS);
  endtask

endmodule
