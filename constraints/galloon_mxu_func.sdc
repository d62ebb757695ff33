# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ACTIVATION STREAM
set act_inputs [get_ports {act_tdata[*] act_tuser[*] act_tvalid}]
set_input_delay {*}$outside -max 330 $act_inputs
set_input_delay {*}$outside -min 0 $act_inputs
set_output_delay {*}$outside -max 330 [get_ports act_tready]
set_output_delay {*}$outside -min 0 [get_ports act_tready]

# WEIGHT STREAM
set wgt_inputs [get_ports {wgt_tdata[*] wgt_tuser[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$outside -max 420 $wgt_inputs
set_input_delay {*}$outside -min 0 $wgt_inputs
set_output_delay {*}$outside -max 420 [get_ports wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports wgt_tready]

# RESULT STREAM
set res_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$outside -max 375 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 375 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]

# RESET AND SCAN
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 420 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
