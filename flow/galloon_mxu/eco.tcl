source flow/galloon_mxu/setup.tcl
read_db $build/detail_route.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# NETS TO ROUTE AGAIN
# Every net that the router's last report names loses its wires and is routed again from its guides.
# Supply nets and violations among cells alone are left, since routing cannot change them.
set report [open $build/reports/detail_route_drc.rpt]
set text [read $report]
close $report
set names {}
foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
      lappend names $name
    }
  }
}
set names [lsort -unique $names]
puts "eco: [llength $names] nets with router violations"

# ROUTE AGAIN
if {[llength $names]} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the report names net $name, which the database does not hold"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete $build/reports/eco_drc.rpt
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
}
detailed_route -check_only -output_drc $build/reports/eco_check.rpt
set report [open $build/reports/eco_check.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco: $violations router violations after the ECO"

write_db $build/eco.odb

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
source flow/common/report_timing.tcl
source flow/galloon_mxu/report_clock.tcl
report_stage_timing eco
report_tile_clocks eco
