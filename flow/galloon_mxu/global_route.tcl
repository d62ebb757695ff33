source flow/galloon_mxu/setup.tcl
read_db $build/cts.odb
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# LAYERS
# Signals and the clock route on M2 to M7. M8 and M9 carry only the power mesh, and M1 the rails and
# the cells' own pins.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# ROUTE
# The router writes a congestion report only where there is congestion, so old ones go first.
file mkdir $build/reports
file delete $build/reports/global_route_congestion.rpt $build/reports/global_route_congestion_repaired.rpt
set options {}
if {$allow_congestion} {
  lappend options -allow_congestion
}
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose {*}$options

# REPAIR ON ROUTED ESTIMATES
# Timing only. repair_design here took 17 minutes to buffer 99,000 nets for edges over the tiles that
# no limit asks for, and setup repair then took 94,000 of the buffers out again. The constraints are
# read again on the routed estimates, so that the register that stands for the mean clock arrival is
# picked on them.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
set route_repair_options {}
hook route_repair
repair_timing -setup -hold -hold_margin $hold_margin {*}$route_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion_repaired.rpt {*}$options
check_placement

# OVERFLOW
proc congested_edges {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}
puts "global_route: [congested_edges $build/reports/global_route_congestion.rpt] congested gcells before repair,\
  [congested_edges $build/reports/global_route_congestion_repaired.rpt] after"

# TIMING
estimate_parasitics -global_routing
read_constraints
source flow/common/report_timing.tcl
source flow/galloon_mxu/report_clock.tcl
report_stage_timing global_route
report_tile_clocks global_route

write_db $build/global_route.odb
