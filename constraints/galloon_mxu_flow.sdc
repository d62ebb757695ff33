source constraints/galloon_mxu_func.sdc

# MODE
# Shift enable left free, so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports scan_en]
# The enable switches only between shift and capture, under the shift clock of twelve functional
# periods, so its fan-out tree is not held to one functional cycle.
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold 11 -from [get_ports scan_en]
