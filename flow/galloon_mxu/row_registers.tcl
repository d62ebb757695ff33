set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/galloon_mxu/tiles.tcl

# The row registers of the activation broadcast, of the row weight buses and of the reset each drive
# the four tiles of their row, so they stay in the channel between tile columns 1 and 2, over the
# whole array height.
set region [$block findRegion row_registers]
if {$region eq "NULL"} {
  set west_tile [[tile 2] getBBox]
  set east_tile [[tile 1] getBBox]
  set south_tile [[tile 14] getBBox]
  set halo [expr {round($macro_halo * $units)}]
  set region [odb::dbRegion_create $block row_registers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[$west_tile xMax] + $halo}] [$south_tile yMin] \
    [expr {[$east_tile xMin] - $halo}] [$west_tile yMax]
}

set members 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  foreach pattern $row_register_patterns {
    if {[string match $pattern [$inst getName]]} {
      if {[$inst getRegion] eq "NULL"} {
        $region addInst $inst
      }
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no instance matches $row_register_patterns"
}
puts "row register region: $members instances"
