source constraints/galloon_mxu_func.sdc

# MODE
# Shift enable left free, so that placement and repair also see the shift paths and fix their hold.
unset_case_analysis [get_ports scan_en]
# The enable switches only while clk runs at the 10 ns shift period, so its fan-out tree is not held
# to one functional cycle. Ten periods less the functional input delay of 420 ps and the 25 ps
# uncertainty leave the tree 7,888 ps, within the 7,975 ps that the shift budget of 2.0 ns leaves.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
