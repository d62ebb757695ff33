source flow/common/setup.tcl
read_db $build/pdn.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
hook place

# PLACEMENT
global_placement -timing_driven -density $place_density

# TIMING
estimate_parasitics -placement
source flow/common/report_timing.tcl
report_placed_timing global_place

write_db $build/global_place.odb
