source flow/common/setup.tcl
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
# A routed database is timed on its SPEF, an earlier one on placement estimates with the tree's
# wires priced as in the tree stage.
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set units [expr {double([[$block getTech] getDbUnitsPerMicron])}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc arrival {pin kind} {
  return [get_property [get_pins $pin] arrival_${kind}_rise]
}

# Routed wire where there is one, else the half perimeter of the net's pins.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $::units}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {[$box xMin] / $::units}]
    lappend ys [expr {[$box yMin] / $::units}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc lookup {table name} {
  if {[dict exists $table $name]} {
    return [dict get $table $name]
  }
  return 0
}

proc add {key name value} {
  dict set ::$key $name [expr {[lookup [set ::$key] $name] + $value}]
}

# TREE WALK
# Every net of the tree is followed from the clock port through buffers and gates. Each sink, buffer
# and net is filed under the nearest gate above it (root for none), with the count of buffers
# between that gate and the sink.
set gates {}
set sinks {}
set buffers {}
set wire {}
set area {}
proc walk {net owner depth} {
  add wire $owner [net_length $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $::units / $::units}]
    if {[string match ICG* $cell]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lappend ::gates [list [$inst getName] $owner $depth $cell]
      add area gates $cell_area
      walk [[$inst findITerm GCLK] getNet] [$inst getName] 0
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      add buffers $owner 1
      add area $owner $cell_area
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          walk [$out getNet] $owner [expr {$depth + 1}]
        }
      }
    } elseif {[$master isSequential]} {
      lappend ::sinks [list [$inst getName]/[[$iterm getMTerm] getName] $owner $depth [center $inst]]
    }
  }
}
set root [[$block findBTerm clk] getNet]
walk $root root 0

# PER GATE
# Insertion from the clock port to the gate, and from the gate's clock pin to its sinks, late and
# early. The span is the half perimeter of the sinks, the offset the distance from the gate to
# their centroid.
set report [open $::env(TREE_REPORT) w]
puts $report "corner $corner, rising edges, derates included, times in ps, lengths in um"
puts $report "above: buffers from the port to the gate; below: levels and buffers behind the gate"
puts $report [format "%-40s %-12s %5s %5s %6s %13s %13s %13s %13s %6s %6s %6s" \
  gate cell sinks above below "to gate late" "to gate early" "below late" "below early" span offset wire]
set all_late {}
set all_early {}
set rows [concat [list [list root - 0 -]] $gates]
foreach row $rows {
  lassign $row owner - above cell
  set members [lsearch -all -inline -exact -index 1 $sinks $owner]
  if {$owner eq "root"} {
    set gate_late 0.0
    set gate_early 0.0
    set box [[lindex [$root getBTerms] 0] getBBox]
    set place [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
  } else {
    set gate_late [arrival $owner/CLK max]
    set gate_early [arrival $owner/CLK min]
    set place [center [$block findInst $owner]]
  }
  set late {}
  set early {}
  set levels 0
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member pin - depth location
    set pin_late [arrival $pin max]
    set pin_early [arrival $pin min]
    lappend all_late $pin_late
    lappend all_early $pin_early
    lappend late [expr {$pin_late - $gate_late}]
    lappend early [expr {$pin_early - $gate_early}]
    set levels [expr {max($levels, $depth)}]
    lassign $location x y
    lappend xs $x
    lappend ys $y
  }
  set count [llength $members]
  set span 0.0
  set offset 0.0
  set below_late -
  set below_early -
  if {$count > 0} {
    set centroid_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set centroid_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    set offset [expr {abs([lindex $place 0] - $centroid_x) + abs([lindex $place 1] - $centroid_y)}]
    set late [lsort -real $late]
    set early [lsort -real $early]
    set below_late [format "%.1f-%.1f" [lindex $late 0] [lindex $late end]]
    set below_early [format "%.1f-%.1f" [lindex $early 0] [lindex $early end]]
  }
  puts $report [format "%-40s %-12s %5d %5d %6s %13.1f %13.1f %13s %13s %6.1f %6.1f %6.1f" \
    $owner [string map {_ASAP7_75t_L ""} $cell] $count $above "$levels/[lookup $buffers $owner]" \
    $gate_late $gate_early $below_late $below_early $span $offset [lookup $wire $owner]]
}

# WHOLE TREE
set all_late [lsort -real $all_late]
set all_early [lsort -real $all_early]
set mean [expr {[tcl::mathop::+ {*}$all_late] / [llength $all_late]}]
set buffer_count [tcl::mathop::+ {*}[dict values $buffers]]
set buffer_area [expr {[tcl::mathop::+ {*}[dict values $area]] - [dict get $area gates]}]
puts $report ""
puts $report [format "sinks %d, gates %d, buffers %d" [llength $sinks] [llength $gates] $buffer_count]
puts $report [format "area of buffers %.2f um2, of gates %.2f um2" $buffer_area [dict get $area gates]]
puts $report [format "clock wire %.0f um, of it above the gates %.0f um" \
  [tcl::mathop::+ {*}[dict values $wire]] [dict get $wire root]]
puts $report [format "late insertion %.1f to %.1f ps, mean %.1f ps" [lindex $all_late 0] [lindex $all_late end] $mean]
puts $report [format "early insertion %.1f to %.1f ps" [lindex $all_early 0] [lindex $all_early end]]
close $report
puts "clock tree at $corner: [llength $sinks] sinks, [llength $gates] gates, $buffer_count buffers, late [lindex $all_late 0] to [lindex $all_late end] ps"
