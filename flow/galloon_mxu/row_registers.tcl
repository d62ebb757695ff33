set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/galloon_mxu/tiles.tcl

# The row registers of the activation broadcast, of the row weight buses and of the reset each drive
# the four tiles of their row, so they stay in the channel between tile columns 1 and 2. Each row's
# registers keep to the part of the channel beside that row, from the middle of the channel above it
# to the middle of the one below. With one region over the whole channel they spread over its height,
# and their wires ran up and down over the tiles on M7 to reach their row.
set halo [expr {round($macro_halo * $units)}]
set west_tile [[tile 2] getBBox]
set east_tile [[tile 1] getBBox]
set x_low [expr {[$west_tile xMax] + $halo}]
set x_high [expr {[$east_tile xMin] - $halo}]
set bottom [[[tile 12] getBBox] yMin]
set top [[[tile 0] getBBox] yMax]
for {set row 0} {$row < 4} {incr row} {
  set name row_registers_$row
  if {[$block findRegion $name] ne "NULL"} continue
  set box [[tile [expr {4 * $row}]] getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  if {$row < 3} {
    set y_low [expr {([$box yMin] + [[[tile [expr {4 * $row + 4}]] getBBox] yMax]) / 2}]
  }
  if {$row > 0} {
    set y_high [expr {([$box yMax] + [[[tile [expr {4 * $row - 4}]] getBBox] yMin]) / 2}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}

# Each register's row comes from the first index in its name, divided by the bits that a row takes.
set members 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  foreach {pattern bits} $row_register_rows {
    if {[regexp $pattern [$inst getName] -> index]} {
      set region [$block findRegion row_registers_[expr {$index / $bits}]]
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
# the feeder and the row registers, beside the channel between their two rows. Left free, the placer
# drew them to the crossing of the row register channel with the channel between rows 0 and 1, where
# the buffers of their long input nets then overflowed the global route.
set west_tile [[tile 3] getBBox]
set east_tile [[tile 2] getBBox]
set x_low [expr {[$west_tile xMax] + $halo}]
set x_high [expr {[$east_tile xMin] - $halo}]
foreach half {0 1} {
  set name mid_registers_$half
  if {[$block findRegion $name] ne "NULL"} continue
  set upper [[tile [expr {8 * $half}]] getBBox]
  set lower [[tile [expr {8 * $half + 4}]] getBBox]
  set y_low [expr {([$lower yMin] + [$lower yMax]) / 2}]
  set y_high [expr {([$upper yMin] + [$upper yMax]) / 2}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
}

set members 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  foreach {pattern half} $mid_register_halves {
    if {![regexp $pattern [$inst getName] -> index]} continue
    if {$half ne ""} {
      set index $half
    }
    if {[$inst getRegion] eq "NULL"} {
      [$block findRegion mid_registers_$index] addInst $inst
    }
    incr members
    break
  }
}
if {$members == 0} {
  error "no instance matches the mid register names in mid_register_halves"
}
puts "mid register regions: $members instances"
