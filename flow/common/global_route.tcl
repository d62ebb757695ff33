set corners {SS FF}
source flow/common/setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
hook place
hook coupling

# LAYERS
# Signals and the clock route on M2 to M5. M1 carries the rails and the cells' own pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# ROUTE
# The router writes a congestion report only where there is congestion, so old ones go first.
file mkdir $build/reports
file delete $build/reports/global_route_congestion.rpt $build/reports/global_route_congestion_repaired.rpt
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# The first route's congestion markers stay in the database, and the router would write them again
# into the report of the repaired route, so they are removed first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_repaired.rpt
check_placement

# OVERFLOW
set overflow 0
if {[file exists $build/reports/global_route_congestion_repaired.rpt]} {
  set report [open $build/reports/global_route_congestion_repaired.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "global_route: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global route ends with overflow, see $build/reports/global_route_congestion_repaired.rpt"
}

# TIMING
estimate_parasitics -global_routing
source flow/common/report_timing.tcl
report_stage_timing global_route

write_db $build/global_route.odb
