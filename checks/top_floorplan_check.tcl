source flow/common/setup.tcl
source flow/galloon_mxu/tiles.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc microns {value} {
  expr {double($value) / $::units}
}

# SPOILED COPY
# With CHECK_SPOIL set, the check first breaks each target once in memory: tile 5 moves 3 um east,
# the first weight SRAM turns in place to face away from its channel, act_tdata[0] moves to the east edge,
# the flow routes up to M8, and one flop leaves its chain and moves into the halo of tile 0.
if {[info exists ::env(CHECK_SPOIL)]} {
  set inst [tile 5]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 3 * $units}] $y
  $inst setPlacementStatus FIRM

  foreach inst [$block getInsts] {
    if {[regexp $sram_index_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set x [$box xMin]
      set y [$box yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      break
    }
  }

  set pin [lindex [[$block findBTerm "act_tdata\[0\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_min [$die xMax] $y_max

  set max_routing_layer M8

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
      set tile_box [[tile 0] getBBox]
      $inst setLocation [expr {[$tile_box xMin] - $units / 2}] [$tile_box yMin]
      break
    }
  }
}

# TILE ARRAY
# Every tile is R0 in row N/4 (row 0 north) and column 3 - N%4 (column 0 west), and the channels
# between neighbours are at most 12 um.
set max_channel 12.0
for {set channel_index 0} {$channel_index < 16} {incr channel_index} {
  set inst [tile $channel_index]
  if {[$inst getOrient] ne "R0"} {
    lappend failures "[$inst getName] is [$inst getOrient], not R0"
  }
  set row [expr {$channel_index / 4}]
  set column [expr {3 - $channel_index % 4}]
  set box [$inst getBBox]
  if {$column > 0} {
    set west [[tile [expr {$channel_index + 1}]] getBBox]
    set gap [microns [expr {[$box xMin] - [$west xMax]}]]
    if {$gap <= 0 || $gap > $max_channel} {
      lappend failures [format "channel west of tile %d is %.3f um" $channel_index $gap]
    }
  }
  if {$row > 0} {
    set north [[tile [expr {$channel_index - 4}]] getBBox]
    set gap [microns [expr {[$north yMin] - [$box yMax]}]]
    if {$gap <= 0 || $gap > $max_channel} {
      lappend failures [format "channel north of tile %d is %.3f um" $channel_index $gap]
    }
    if {[$north xMin] != [$box xMin]} {
      lappend failures "tile $channel_index is not under tile [expr {$channel_index - 4}]"
    }
  }
}

# SRAMS
# The fakeram pins lie on its west edge, so an SRAM must be R0 with a channel to its west or MY with a
# channel to its east. A channel is 10 um or more free of macros and the die edge, which the port
# strip west of column A is not.
set min_pin_channel 10.0
set sram_count 0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  incr sram_count
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set x0 [expr {[$box xMin] - round($min_pin_channel * $units)}]; set x1 [$box xMin] }
    MY { set x0 [$box xMax]; set x1 [expr {[$box xMax] + round($min_pin_channel * $units)}] }
    default {
      lappend failures "[$inst getName] is [$inst getOrient], so its pins are not on a vertical edge"
      continue
    }
  }
  if {$x0 < [$die xMin] || $x1 > [$die xMax]} {
    lappend failures "[$inst getName] faces the die edge"
    continue
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend failures "[$inst getName] ([$inst getOrient]) faces [$other getName] instead of a channel"
    }
  }
}
if {$sram_count != 9} {
  lappend failures "$sram_count SRAMs found, 9 expected"
}

# PIN SIDES
set sides {
  west {act_* wgt_* scan_in* clk rst_n scan_en}
  east {res_* scan_out*}
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set wanted $side }
    }
  }
  set pins [$term getBPins]
  if {$wanted eq "" || [llength $pins] == 0} {
    lappend failures "port $name has no pin or no side"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "neither west nor east"}]
  if {$found ne $wanted} {
    lappend failures "port $name is on the $found edge, not $wanted"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7: the flow's layers, the sign-off limit and every pin. M8 and M9 hold only
# supply nets.
set allowed {M1 M2 M3 M4 M5 M6 M7}
if {$min_routing_layer ni $allowed || $max_routing_layer ne "M7"} {
  lappend failures "the flow routes $min_routing_layer to $max_routing_layer, not within M1 to M7 up to M7"
}
set limits [open signoff/galloon_mxu.limits.toml]
if {![regexp -line {^\s*top_layer\s*=\s*"M7"} [read $limits]]} {
  lappend failures "the sign-off limits do not end signal routing at M7"
}
close $limits
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend failures "pin [$term getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getSWires]]} {
    lappend failures "signal net [$net getName] has special wires"
  }
}

# KEEP-OUTS
# Every macro has its halo, and no standard cell overlaps a macro or its halo. The row registers of
# each tile row lie in their region.
set halo [expr {round($macro_halo * $units)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inst_halo [$inst getHalo]
  if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
    lappend failures "[$inst getName] has no halo of $macro_halo um"
  }
  lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders {}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
dict for {name cells} $intruders {
  lappend failures "the halo of $name holds [llength $cells] cells, such as [lindex $cells 0]"
}
foreach name [concat {*}[lmap row {0 1 2 3} {list row_registers_${row}_north row_registers_${row}_south}]] {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend failures "the region $name of row registers is missing"
    continue
  }
  set area [lindex [$region getBoundaries] 0]
  set members 0
  foreach inst [$region getRegionInsts] {
    incr members
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin] || [$box yMax] > [$area yMax]} {
      lappend failures "row register [$inst getName] lies outside its region"
    }
  }
  if {$members == 0} {
    lappend failures "the region $name of row registers is empty"
  }
}

# SCAN CHAINS
# Chain 4r+q runs from scan_in[4r+q] through SI pins, with buffers and inverters allowed between
# flops (the repairs also take the kit's clock inverters, CKINVDC, for data), to chain q of tile
# 4r+3, and scan_out[4r+q] comes from chain q of tile 4r. Every top flop is on exactly one chain,
# and the top's parts of the chains differ by one flop at most.
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {$master eq "mxu_tile" && [string match scan_in* [[$pin getMTerm] getName]]} {
        lappend sinks [list tile "[$inst getName]/[[$pin getMTerm] getName]"]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $sinks
}

# The cell pin behind a net, through buffers and inverters.
proc scan_source {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "mxu_tile"} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
    set net [[lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0] getNet]
  }
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set row [expr {$chain / 4}]
  set position [expr {$chain % 4}]
  set wanted_end "[[tile [expr {4 * $row + 3}]] getName]/scan_in\[$position\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended ""
  while {$ended eq ""} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set ended "[llength $sinks] scan inputs"
      break
    }
    lassign [lindex $sinks 0] kind sink
    if {$kind eq "tile"} {
      set ended $sink
      break
    }
    if {[dict exists $on_chain [$sink getName]]} {
      set ended "a loop at [$sink getName]"
      break
    }
    dict set on_chain [$sink getName] $chain
    incr length
    set net [[$sink findITerm QN] getNet]
  }
  if {$ended ne $wanted_end} {
    lappend failures "chain $chain ends at $ended after $length top flops, not at $wanted_end"
  }
  lappend lengths $length
  set wanted_source "[[tile [expr {4 * $row}]] getName]/scan_out\[$position\]"
  set source [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$source ne $wanted_source} {
    lappend failures "scan_out\[$chain\] comes from $source, not $wanted_source"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan chains: top flops per chain $lengths, $scan_flops scan flops"
if {[dict size $on_chain] != $scan_flops} {
  lappend failures "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend failures "the top's chain lengths $lengths differ by more than one"
}

# UTILIZATION
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "die %.3f x %.3f um, utilization %.1f%% of the core with macros, %.1f%% of the area left beside them" \
  [microns [$die dx]] [microns [$die dy]] [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
puts "top floorplan check: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
