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

# HOLD BUFFERS ON SETUP PATHS
# Hold repair before routing, on estimated wires, can leave a port path with more delay than hold at
# FF needs. With the port register clocks of the clock tree stage, wgt_tlast reached its register
# through three hold buffers, with setup +11.3 ps at SS and hold +47.5 ps at FF on extracted wires (a
# layout of commit ee2c860 with that stage added), and the repair below takes no hold
# buffer out. Each endpoint below the setup margin loses the hold buffer nearest to it on a chain of
# cells that each drive one load, where its worst hold slack less that buffer's delay on the hold
# path still meets the hold margin. The changed nets are routed again before the repair.
set trimmed 0
for {set round 0} {$round < 2} {incr round} {
  set buffers {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $routed_setup_margin] {
    set endpoint [get_property $path endpoint]
    set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
    if {$hold_path eq ""} continue
    set points [get_property $hold_path points]
    # Back from the endpoint through cells that each drive one load, at most four, to a hold buffer.
    set buffer ""
    for {set index [expr {[llength $points] - 2}]} {$index >= 1 && $index >= [llength $points] - 9} {incr index -2} {
      set driver [get_property [lindex $points $index] pin]
      if {[get_property $driver is_port]} break
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      set ports [get_ports -quiet -of_objects [get_nets -of_objects $driver]]
      if {[llength $loads] + [llength $ports] != 1} break
      # A port keeps its own buffer, which sign-off asks for.
      set cell [get_cells -of_objects $driver]
      set fed_by_port [expr {$index >= 2 && [get_property [get_property [lindex $points [expr {$index - 2}]] pin] is_port]}]
      if {[llength $ports] == 0 && !$fed_by_port && [string match HB* [get_property $cell ref_name]]} {
        set buffer [get_cells -of_objects $driver]
        break
      }
    }
    if {$buffer eq ""} continue
    set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {[get_property $hold_path slack] - $delay >= $routed_hold_margin} {
      lappend buffers $buffer
      puts [format "hold buffers: %s before %s, setup %.1f ps, hold %.1f ps less %.1f ps" [get_full_name $buffer] \
        [get_full_name $endpoint] [get_property $path slack] [get_property $hold_path slack] $delay]
    }
  }
  if {![llength $buffers]} break
  set block [ord::get_db_block]
  set feeds {}
  foreach buffer $buffers {
    lappend feeds [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
  }
  global_route -start_incremental
  remove_buffers [lmap buffer $buffers {get_full_name $buffer}]
  foreach net $feeds {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  incr trimmed [llength $buffers]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_constraints
}
puts "hold buffers: $trimmed taken out of paths below the setup margin"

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
