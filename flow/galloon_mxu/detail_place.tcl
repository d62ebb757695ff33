source flow/common/setup.tcl
read_db $build/scan_stitch.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
hook place
hook coupling

# PORT BUFFERS AND REPAIR
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
hook ports
estimate_parasitics -placement
repair_design
repair_timing -setup

# LEGAL PLACEMENT
detailed_placement

# REPAIR ON THE LEGAL PLACEMENT
# Repair buffers on nets that cross a tile are first put over it, and legalizing moves them up to
# 40 um into the channels, so timing is repaired once more where they landed.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
source flow/common/report_timing.tcl
report_placed_timing detail_place

write_db $build/detail_place.odb
write_def $build/detail_place.def
