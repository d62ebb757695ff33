# Each register of the broadcast, the weight buses and the issue stage drives its bus through the
# inverter after its QN, over the tiles to two or four sinks up to 140 um away. That inverter is made
# strong, kept in its register's region and left untouched by the repairs. Without this, the repairs
# cut the 2,200 row bus nets into chains of small buffers, which only the channels could hold, and
# about 30,000 buffers overflowed the channel crossings beside the row registers.
set block [ord::get_db_block]
set db [ord::get_db]
source flow/galloon_mxu/tiles.tcl

# A row bus to the tiles on both sides of the row register channel gets a second inverter for the two
# eastern tiles, and each half drives its farther tile through a repeater in the next channel out, the
# one between tile columns 3 and 2 or between 1 and 0. Four tiles on one inverter left 90 to 100 fF of
# wire on it and up to 900 ps of slew at the far pins, and two tiles up to 500 ps.
set middle [expr {([[[tile 2] getBBox] xMax] + [[[tile 1] getBBox] xMin]) / 2}]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set repeater_master [$db findMaster $bus_repeater]
set repeater_columns [list \
  west [expr {[[[tile 3] getBBox] xMax] + $halo}] [[lindex [[$block findRegion root_registers] getBoundaries] 0] xMin] \
  east [expr {[[[tile 1] getBBox] xMax] + $halo}] [expr {[[[tile 0] getBBox] xMin] - $halo}]]
foreach {column x_low x_high} $repeater_columns {
  for {set row 0} {$row < 4} {incr row} {
    foreach side {north south} {
      set name repeaters_${column}_${row}_$side
      if {[$block findRegion $name] ne "NULL"} continue
      set band [lindex [[$block findRegion row_registers_${row}_$side] getBoundaries] 0]
      set region [odb::dbRegion_create $block $name]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region $x_low [$band yMin] $x_high [$band yMax]
    }
  }
}

# The branch nets of one inverter each reach two tiles: the nearer stays on it, the farther moves to a
# repeater in the region of its column, row and side.
proc repeat_far_tile {bus region_name} {
  set tiles {}
  foreach pin [$bus getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "mxu_tile"} {
      lappend tiles $pin
    }
  }
  if {[llength $tiles] != 2} return 0
  lassign $tiles first second
  set distance_first [expr {abs([[[$first getInst] getBBox] xMin] - $::middle)}]
  set distance_second [expr {abs([[[$second getInst] getBBox] xMin] - $::middle)}]
  set far [expr {$distance_first > $distance_second ? $first : $second}]
  set column [expr {[[[$far getInst] getBBox] xMin] > $::middle ? "east" : "west"}]
  regexp {^row_registers_(.*)$} $region_name -> band
  set repeater [odb::dbInst_create [ord::get_db_block] $::repeater_master [$bus getName]_repeater]
  set far_bus [odb::dbNet_create [ord::get_db_block] [$bus getName]_far]
  $far disconnect
  $far connect $far_bus
  [$repeater findITerm A] connect $bus
  [$repeater findITerm Y] connect $far_bus
  keep $repeater [[ord::get_db_block] findRegion repeaters_${column}_$band]
  return 1
}

proc keep {inst region} {
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  if {$region ne "NULL" && [$inst getRegion] eq "NULL"} {
    $region addInst $inst
  }
}

# A bus from a register in the west channel reaches registers in two or more regions up to 150 um
# apart: a mid register the row registers of two tile rows, a root register the mid registers of both
# halves. Each region's sinks move to an inverter of their own beside the register, so that each
# inverter drives one run. With one inverter for all, the far sinks saw up to 425 ps of slew at SS.
proc sink_region {pin} {
  set inst [$pin getInst]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set output ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    foreach next [[$output getNet] getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$next getInst] getMaster] getName]]} {
        set inst [$next getInst]
        break
      }
    }
  }
  set region [$inst getRegion]
  if {$region eq "NULL"} {
    return ""
  }
  return [$region getName]
}

proc split_regions {sink region} {
  set bus [[$sink findITerm Y] getNet]
  set groups {}
  foreach pin [$bus getITerms] {
    if {[$pin isOutputSignal]} continue
    set name [sink_region $pin]
    if {$name eq ""} {
      return 0
    }
    dict lappend groups $name $pin
  }
  set block [ord::get_db_block]
  set made 0
  foreach name [lrange [lsort [dict keys $groups]] 1 end] {
    set twin [odb::dbInst_create $block [$sink getMaster] [$sink getName]_$name]
    set twin_bus [odb::dbNet_create $block [$bus getName]_$name]
    [$twin findITerm A] connect [[$sink findITerm A] getNet]
    [$twin findITerm Y] connect $twin_bus
    foreach pin [dict get $groups $name] {
      $pin disconnect
      $pin connect $twin_bus
    }
    keep $twin $region
    incr made
  }
  return $made
}

set drivers 0
set twins 0
set repeaters 0
set region_twins 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {![regexp $bus_register_pattern [$inst getName]]} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set region [$inst getRegion]
  foreach sink_pin [[$output getNet] getITerms] {
    set sink [$sink_pin getInst]
    if {![regexp {^INVx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$sink getMaster] getName] -> flavour]} continue
    $sink swapMaster [$db findMaster ${bus_inverter}_ASAP7_75t_$flavour]
    incr drivers

    # The register itself drives its inverters and twins, which may stand up to 45 um from it, so it
    # takes the stronger size of its kind. With the smallest, that QN net reached 370 ps of slew.
    if {[regexp {^SDFHx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> register_flavour]} {
      $inst swapMaster [$db findMaster ${bus_register}_ASAP7_75t_$register_flavour]
    }

    set bus [[$sink findITerm Y] getNet]
    set east_pins {}
    set west_pins 0
    set logic_pins 0
    foreach pin [$bus getITerms] {
      if {[$pin isOutputSignal]} continue
      if {[[[$pin getInst] getMaster] getName] ne "mxu_tile"} {
        incr logic_pins
      } elseif {[[[$pin getInst] getBBox] xMin] > $middle} {
        lappend east_pins $pin
      } else {
        incr west_pins
      }
    }

    # A row reset register also feeds the tile clock enables in the sequencer. Its tile pins move to an
    # inverter of their own, and the first one is left to the repairs with the logic that it drives.
    if {$logic_pins && ($west_pins || [llength $east_pins])} {
      set tiles [odb::dbInst_create $block [$sink getMaster] [$sink getName]_tiles]
      set tiles_bus [odb::dbNet_create $block [$bus getName]_tiles]
      [$tiles findITerm A] connect [$output getNet]
      [$tiles findITerm Y] connect $tiles_bus
      foreach pin [$bus getITerms] {
        if {[[[$pin getInst] getMaster] getName] eq "mxu_tile"} {
          $pin disconnect
          $pin connect $tiles_bus
        }
      }
      set sink $tiles
      set bus $tiles_bus
    }
    if {$west_pins == 0 || [llength $east_pins] == 0 || $region eq "NULL"} {
      if {$region ne "NULL"} {
        incr region_twins [split_regions $sink $region]
      }
      keep $sink $region
      continue
    }
    set region_name [$region getName]
    set twin [odb::dbInst_create $block [$sink getMaster] [$sink getName]_east]
    set twin_bus [odb::dbNet_create $block [$bus getName]_east]
    [$twin findITerm A] connect [$output getNet]
    [$twin findITerm Y] connect $twin_bus
    foreach pin $east_pins {
      $pin disconnect
      $pin connect $twin_bus
    }
    incr repeaters [repeat_far_tile $bus $region_name]
    incr repeaters [repeat_far_tile $twin_bus $region_name]
    keep $sink $region
    keep $twin $region
    incr twins
  }
}
if {$drivers == 0} {
  error "no bus register matches bus_register_pattern"
}
puts "bus drivers: $drivers inverters made $bus_inverter and kept, $twins of them with a twin for the eastern tiles,\
  $repeaters repeaters for the farther tiles, $region_twins twins for further regions"
