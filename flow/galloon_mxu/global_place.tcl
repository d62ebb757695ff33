source flow/common/setup.tcl
read_db $build/pdn.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
hook place

# Repairs during placement leave crosstalk to sign-off, which times without it. Counted here, they cut
# every long bus net over the tiles into buffers that only the channels can hold, and the channels
# beside the row registers then overflowed.
hook coupling

# PLACEMENT
global_placement -timing_driven -density $place_density

# TIMING
estimate_parasitics -placement
source flow/common/report_timing.tcl
report_placed_timing global_place

write_db $build/global_place.odb
