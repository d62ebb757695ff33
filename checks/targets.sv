`timescale 1ns/1ps

// Top testbench with the windows over which activity is counted for the power targets.
module targets_tb;

  galloon_mxu_tb bench ();

  // FULL LOAD WINDOW
  // Counting starts at the 64th accepted data beat, when the pipeline has been full for some forty
  // cycles, and covers 256 cycles.
  localparam int START_BEAT = 64;
  localparam int WINDOW = 256;

  int beats = 0;
  int window_cycles = -1;

  always @(posedge bench.clk) begin
    if (bench.act_tvalid && bench.act_tready && !bench.act_tuser[8]) begin
      beats++;
      if (beats == START_BEAT) begin
        window_cycles = 0;
        $display("FIGURE load_start_ns %.3f", $realtime);
      end
    end
    if (window_cycles >= 0 && window_cycles < WINDOW) begin
      window_cycles++;
      if (window_cycles == WINDOW)
        $display("FIGURE load_end_ns %.3f", $realtime);
    end
  end

  // STOP
  // An activity run ends at the end of its window, before the bench's own checks have finished.
  real stop_ns;

  initial
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("ACTIVITY window ends at %.3f ns", $realtime);
      $finish;
    end

endmodule
