source flow/galloon_mxu/setup.tcl
read_db $build/global_route.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# ROUTE
# The report holds the violations left at the end of the route.
file mkdir $build/reports
file delete $build/reports/detail_route_drc.rpt
detailed_route -output_drc $build/reports/detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set report [open $build/reports/detail_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "detail_route: $violations router violations"

write_db $build/detail_route.odb

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
source flow/common/report_timing.tcl
source flow/galloon_mxu/report_clock.tcl
report_stage_timing detail_route
report_tile_clocks detail_route
