// Clock gate model for the reset check, which flags an unknown enable at a clock edge.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

  // The bench raises checking once reset has left every register.
  always @(posedge CLK)
    if (reset_x_tb.checking) begin
      reset_x_tb.gate_edges++;
      if ($isunknown(enable_latched))
        $error("clock gate %m has an unknown enable at %0t", $time);
    end

endmodule
