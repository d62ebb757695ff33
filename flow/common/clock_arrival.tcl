set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level/settings.tcl
set build build/$level
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)

# LIBRARIES
# One corner only. The top takes the tile's view of the same corner, which the flow's common setup
# does not do.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
if {[info exists block_views]} {
  read_liberty [dict get $block_views $corner]
}

# FINAL LAYOUT
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

# ARRIVALS
# Late rising arrival at the clock pins of the level's own flops, of the SRAMs and of the tiles. A pin
# that no clock edge reaches has no arrival and is counted apart.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend found $arrival
    }
  }
  return [lsort -real $found]
}

set flop_pins {}
set sram_pins {}
set tile_pins {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    lappend flop_pins $pin
  }
}
foreach pin [get_pins -quiet -hierarchical */clk] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram_* $master]} {
    lappend sram_pins $pin
  } elseif {$master eq "mxu_tile"} {
    lappend tile_pins $pin
  }
}

# FIGURES
# The first is the reference that the constraints' port budgets count from, as their own helper gives it.
file mkdir $build/handoff
set figures [open $build/handoff/clock_${mode}_$corner.txt w]
puts $figures [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
set flops [arrivals $flop_pins]
puts $figures [format "flops %d of %d" [llength $flops] [llength $flop_pins]]
if {[llength $flops] > 0} {
  puts $figures [format "flop_arrival_ps %.1f %.1f %.1f" [lindex $flops 0] \
    [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [lindex $flops end]]
}
foreach {name pins} [list sram $sram_pins tile $tile_pins] {
  set found [arrivals $pins]
  if {[llength $found] > 0} {
    puts $figures [format "%s_clock_pin_ps %.1f %.1f" $name [lindex $found 0] [lindex $found end]]
  }
}
close $figures
puts "clock_arrival: $level $mode $corner done"
