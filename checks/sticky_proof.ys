# CLOCK GATE STAND-IN
# Every stage loads at every step, which is the path that a valid block takes through edges 11 to 16.
read_verilog -sv <<EOT
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule
EOT

# DESIGN AND MUTANT
read_verilog -sv mxu_clock_gate.v mxu_accumulator.v mutant.v
hierarchy
proc
flatten
chformal -remove
opt_clean

# The accumulator read is cut and left free, so the proof covers every value that it can hold.
expose -cut w:accumulator_12
expose w:result
opt_clean

# MITER
miter -equiv -flatten -make_outputs mxu_accumulator mxu_accumulator_mutant miter
hierarchy -top miter
opt -fast

# A block entering at step 1 is written at step 6.
sat -verify -prove trigger 0 -seq 6 -set-init-zero -show-inputs -timeout 900 miter
