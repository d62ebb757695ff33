source flow/galloon_mxu/tiles.tcl

# Latency inside a block from its Liberty view: the max_clock_tree_path (or min_clock_tree_path) table
# of its clock pin, rising, read at the given input slew (ps).
proc block_latency {view pin_name slew {arc_type max_clock_tree_path}} {
  set file [open $view]
  set text [read $file]
  close $file
  set arc -1
  if {[regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)} $pin_name] $text place]} {
    set arc [string first $arc_type $text [lindex $place 0]]
  }
  if {$arc < 0} {
    error "$view has no $arc_type on pin $pin_name"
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

# Clock arrival, late and rising, at the top's registers, at the SRAMs, and at the registers of each
# tile: its clock pin plus the earliest and latest latency inside the tile from the view of the corner.
# One line a tile, and a summary line. A session with one corner loaded gives that corner's arrivals.
proc report_tile_clocks {stage {view_corner SS}} {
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

  puts $report [format "%-8s %8s %8s %16s %20s %16s" tile pin_ps slew_ps inside_ps registers_ps "latest - top mean"]
  set tile_registers {}
  for {set channel_index 0} {$channel_index < 16} {incr channel_index} {
    set pin [get_pins -of_objects [get_cells [[tile $channel_index] getName]] -filter "name == clk"]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    set view [dict get $::block_views $view_corner]
    set inside [block_latency $view clk $slew]
    set inside_min [block_latency $view clk $slew min_clock_tree_path]
    set registers [expr {$arrival + $inside}]
    lappend tile_registers $registers
    puts $report [format "%-8d %8.1f %8.1f %7.1f to %6.1f %9.1f to %8.1f %16.1f" $channel_index $arrival $slew \
      $inside_min $inside [expr {$arrival + $inside_min}] $registers [expr {$registers - $top_mean}]]
  }
  set tile_registers [lsort -real $tile_registers]
  set summary [format "%s clocks at %s: top registers %.1f to %.1f ps (mean %.1f), tile registers %.1f to %.1f ps" \
    $stage $view_corner [lindex $flops 0] [lindex $flops end] $top_mean [lindex $tile_registers 0] \
    [lindex $tile_registers end]]
  puts $report $summary
  close $report
  puts $summary
}
