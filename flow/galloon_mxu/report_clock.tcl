source flow/galloon_mxu/tiles.tcl

# Latency inside a block from its Liberty view: the max_clock_tree_path table of its clock pin, rising,
# read at the given input slew (ps).
proc block_latency {view pin_name slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set arc -1
  if {[regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $pin_name] $text place]} {
    set arc [string first "max_clock_tree_path" $text [lindex $place 0]]
  }
  if {$arc < 0} {
    error "$view has no max_clock_tree_path on pin $pin_name"
  }
  regexp -start $arc {cell_rise\(([^)]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  set pattern [format {lu_table_template\s*\(%s\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)} $template]
  regexp $pattern $text -> slews
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high || $i == [llength $slews] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set before [lindex $values [expr {$i - 1}]]
      return [expr {$before + $share * ([lindex $values $i] - $before)}]
    }
  }
}

# Clock arrival at SS, late and rising, at the top's registers, at the SRAMs, and at the registers of
# each tile: its clock pin plus the latency inside the tile. One line a tile, and a summary line.
proc report_tile_clocks {stage} {
  set folder $::build/reports
  file mkdir $folder
  set report [open $folder/${stage}_tile_clocks.txt w]

  set flops {}
  set srams {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $master]} {
      lappend srams [get_property $pin arrival_max_rise]
    }
  }
  set flops [lsort -real $flops]
  set top_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  puts $report [format "top registers: %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $flops] \
    [lindex $flops 0] [lindex $flops end] $top_mean]
  set srams [lsort -real $srams]
  puts $report [format "SRAM clock pins: %d, arrival %.1f to %.1f ps" [llength $srams] [lindex $srams 0] [lindex $srams end]]

  puts $report [format "%-8s %10s %10s %10s %12s %14s" tile pin_ps slew_ps inside_ps registers_ps "against top mean"]
  set tile_registers {}
  for {set channel_index 0} {$channel_index < 16} {incr channel_index} {
    set pin [get_pins -of_objects [get_cells [[tile $channel_index] getName]] -filter "name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set inside [block_latency [dict get $::block_views SS] clk $slew]
    set registers [expr {$arrival + $inside}]
    lappend tile_registers $registers
    puts $report [format "%-8d %10.1f %10.1f %10.1f %12.1f %14.1f" $channel_index $arrival $slew $inside $registers \
      [expr {$registers - $top_mean}]]
  }
  set tile_registers [lsort -real $tile_registers]
  set summary [format "%s clocks at SS: top registers %.1f to %.1f ps (mean %.1f), tile registers %.1f to %.1f ps" \
    $stage [lindex $flops 0] [lindex $flops end] $top_mean [lindex $tile_registers 0] [lindex $tile_registers end]]
  puts $report $summary
  close $report
  puts $summary
}
