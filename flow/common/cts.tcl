set corners {SS FF}
source flow/common/setup.tcl
read_db $build/detail_place.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
hook place
hook coupling

# CLOCK TREE
# The tree's wires are priced as M5, where its upper levels run. The platform's clock value has about
# two and a half times the resistance of M5 and makes the tree deep and late.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
estimate_parasitics -placement
source flow/common/report_timing.tcl
report_stage_timing cts_tree

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree is built, so the constraints are
# read again before any repair.
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_stage_timing cts

write_db $build/cts.odb
