set corners {SS FF}
source flow/common/setup.tcl
read_db $build/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
hook place
hook coupling

# ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/detail_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold loses 2 to 3 ps from the routed estimates to extraction, so it is repaired once more on
# extracted wires, with the cells routed again.
set_extraction_rules_file $platform/rcx_patterns.rules
set repair_setup_margin $setup_margin
set repair_hold_margin $hold_margin
hook routed_repair
set check_report $build/reports/detail_route_check.rpt
hook route_check
set report [open $check_report]
set violations [regexp -all {violation type} [read $report]]
close $report
set faults [check_wiring]
puts "detail_route: $violations router violations, $faults wiring faults"

write_db $build/detail_route.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
source flow/common/report_timing.tcl
report_stage_timing detail_route
