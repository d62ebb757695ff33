set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level/settings.tcl
set build build/$level
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $dont_use_cells [dict get $corner_libs SS]
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
foreach view $block_libs {
  read_liberty $view
}
read_lef $tech_lef {*}$cell_lefs
flow_source $platform/setRC.tcl

# DESIGN
# The result collector holds a whole group of 16 beats of 257 bits in registers, 4,112 bits, just over
# the default limit for a memory built from registers.
set_memory_limit 8192
set boxes {}
foreach box $blackboxes {
  lappend boxes -blackbox $box
}
read_rtl -top $level -include rtl -library_dir rtl {*}$boxes rtl/$level.v

# Registers keep their names and stay even where equal or constant, so that the rtl check can pair them
# and the duplicated sink-limit registers survive.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -stages $build/synth_stages
write_netlist $build/synth.v
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_checks -path_count 20 > $build/synth_paths.txt

# COUNTS
set cells 0
set flops 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $name]} { incr flops }
  if {[string match *_SL $name]} { incr slvt }
}
set summary [open $build/synth_counts.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary [format "area_um2 %.1f" $area]
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
puts [format "synthesis of %s: %d cells, %d flops, %.1f um2, SLVT %.1f%%" $level $cells $flops $area [expr {100.0 * $slvt / max($cells, 1)}]]
