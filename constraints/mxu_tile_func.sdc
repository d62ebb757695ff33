# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift enable held low, so that only functional paths are timed. Shift paths have their own mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ACTIVATION SLOT AND CONTROLS, north edge, from the top's row registers
set north [get_ports {act_* res_shift rst_n scan_en}]
set_input_delay {*}$outside -max 300 $north
set_input_delay {*}$outside -min 0 $north

# NEXT WEIGHT BLOCK, south edge, from the top's row weight registers
set south [get_ports {wgt_*}]
set_input_delay {*}$outside -max 300 $south
set_input_delay {*}$outside -min 0 $south

# SHADOW AND SCAN CHAINS, west to east across an 11.9 um channel
set west [get_ports {res_in* scan_in*}]
set_input_delay {*}$outside -max 430 $west
set_input_delay {*}$outside -min 0 $west

set east [get_ports {res_out* scan_out*}]
set_output_delay {*}$outside -max 430 $east
set_output_delay {*}$outside -min 0 $east
