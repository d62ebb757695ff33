set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/galloon_mxu/tiles.tcl

# The row registers of the activation broadcast, of the row weight buses and of the reset each drive
# the four tiles of their row, so they stay in the channel between tile columns 1 and 2. Each row's
# registers keep to the part of the channel beside that row, from the middle of the channel above it
# to the middle of the one below. With one region over the whole channel they spread over its height,
# and their wires ran up and down over the tiles on M7 to reach their row. The band is cut at the middle
# of the tile row: the broadcast registers take the north half, beside the activation pins, and the
# weight registers the south half, beside the weight pins. With one band for both, a register could sit
# 66 um from its pins, and that vertical run on a bus of four tiles gave up to 900 ps of slew at SS.
set halo [expr {round($macro_halo * $units)}]
set west_tile [[tile 2] getBBox]
set east_tile [[tile 1] getBBox]
set x_low [expr {[$west_tile xMax] + $halo}]
set x_high [expr {[$east_tile xMin] - $halo}]
for {set row 0} {$row < 4} {incr row} {
  if {[$block findRegion row_registers_${row}_north] ne "NULL"} continue
  set box [[tile [expr {4 * $row}]] getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  if {$row < 3} {
    set y_low [expr {([$box yMin] + [[[tile [expr {4 * $row + 4}]] getBBox] yMax]) / 2}]
  }
  if {$row > 0} {
    set y_high [expr {([$box yMax] + [[[tile [expr {4 * $row - 4}]] getBBox] yMin]) / 2}]
  }
  set y_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {side y0 y1} [list north $y_middle $y_high south $y_low $y_middle] {
    set region [odb::dbRegion_create $block row_registers_${row}_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $y0 $x_high $y1
  }
}

# Each register's row comes from the first index in its name, divided by the bits that a row takes.
set members 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  foreach {pattern bits side} $row_register_rows {
    if {[regexp $pattern [$inst getName] -> index]} {
      set region [$block findRegion row_registers_[expr {$index / $bits}]_$side]
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no instance matches the row register names in row_register_rows"
}
puts "row register regions: $members instances"

# MID REGISTERS
# The mid registers of the activation broadcast and the half-array weight registers each feed the row
# registers of two tile rows. They stand in the channel between tile columns 3 and 2, halfway between
# the feeder and the row registers: the northern half from three channels' height below tile row 1 to
# the core's edge, the southern half from three channels' height above tile row 2, and the root
# registers, which feed both, between them. With one channel's height the root registers and their
# inverters filled 94% of their part, and hold repair of the scan paths there found no room. They take the eastern two thirds of the channel, and the repeaters of
# the row buses to tile column 3 the western third. Left free, the placer drew the mid registers to the
# crossing of the row register channel with the channel between rows 0 and 1, where the buffers of
# their long input nets overflowed the global route. Between the middles of their two rows and in half
# the channel's width, with the twin inverters of their second rows, they were 12% short of room.
set west_tile [[tile 3] getBBox]
set east_tile [[tile 2] getBBox]
set x_high [expr {[$east_tile xMin] - $halo}]
set x_low [expr {$x_high - 2 * ($x_high - [$west_tile xMax] - $halo) / 3}]
set gap [expr {[[[tile 4] getBBox] yMin] - [[[tile 8] getBBox] yMax]}]
set core [$block getCoreArea]
set root_low [expr {[[[tile 8] getBBox] yMax] - 3 * $gap}]
set root_high [expr {[[[tile 4] getBBox] yMin] + 3 * $gap}]
foreach {name y_low y_high} [list mid_registers_0 $root_high [$core yMax] root_registers $root_low $root_high \
    mid_registers_1 [$core yMin] $root_low] {
  if {[$block findRegion $name] ne "NULL"} continue
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}

set members 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  if {[regexp $root_register_pattern [$inst getName]]} {
    if {[$inst getRegion] eq "NULL"} {
      [$block findRegion root_registers] addInst $inst
    }
    incr members
    continue
  }
  foreach {pattern bits half} $mid_register_halves {
    if {![regexp $pattern [$inst getName] -> index]} continue
    if {$half eq ""} {
      set half [expr {$index / $bits}]
    }
    if {[$inst getRegion] eq "NULL"} {
      [$block findRegion mid_registers_$half] addInst $inst
    }
    incr members
    break
  }
}
if {$members == 0} {
  error "no instance matches the mid register names in mid_register_halves"
}
puts "mid register regions: $members instances"
