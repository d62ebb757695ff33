source flow/galloon_mxu/setup.tcl
read_db $build/detail_route.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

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

# SLEW ON EXTRACTED WIRES
# A kept bus net over its slew limit on extracted wires is released to the repair below, which buffers
# it. Routed, a few bus nets from the mid registers to the row registers reached 330 to 420 ps at SS.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
with_output_to_variable text {report_check_types -max_slew -violators}
set block [ord::get_db_block]
set released 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/([^/\s]+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for the slew violation on its pin $pin_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {![$net isDoNotTouch]} continue
  $net setDoNotTouch 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      [$pin getInst] setDoNotTouch 0
    }
  }
  incr released
}
puts "eco: $released kept nets over their slew limit released to the repair"

# REPAIR ON EXTRACTED WIRES
# Sign-off read hold at FF 4.1 ps lower than the router's extraction on a port path, and setup 37 ps
# lower on the paths from the tiles' shadows into the result port register, so the routed top keeps
# larger margins than the stages before it.
set repair_setup_margin $routed_setup_margin
set repair_hold_margin $routed_hold_margin
hook routed_repair

set check_report $build/reports/eco_check.rpt
hook route_check
set report [open $check_report]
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
