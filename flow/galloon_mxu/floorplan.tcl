set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc snap {value step} {
  expr {round(double($value) / $step) * $step}
}

proc microns {value} {
  expr {double($value) / $::units}
}

# TILE ARRAY GEOMETRY
# Tile origins sit on 0.108 um in x and 0.048 um in y, so that the tile's M3 and M4 pins fall on the
# top's tracks.
set tile_master [$db findMaster mxu_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set column_pitch [snap [expr {$tile_width + $channel}] 0.108]
set row_pitch [snap [expr {$tile_height + $channel}] 0.048]
set array_width [expr {3 * $column_pitch + $tile_width}]
set array_height [expr {3 * $row_pitch + $tile_height}]

# DIE
# The array keeps half a channel from the north and south core edges, for the pins of rows 0 and 3.
set array_x [snap [expr {$core_margin + $west_width + $channel}] 0.108]
set array_y [snap [expr {$core_margin + $channel / 2}] 0.048]
set core_width [snap [expr {$array_x + $array_width + $channel + $east_width - $core_margin}] $site_width]
set core_height [expr {ceil(($array_y + $array_height + $channel / 2 - $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "top outline %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]

# TILES
# Tile N serves output channel N. Row 0 is the northern one, and within a row the lowest channel is
# easternmost, because the row's shadow chain unloads east first.
source flow/galloon_mxu/tiles.tcl
for {set channel_index 0} {$channel_index < 16} {incr channel_index} {
  set row [expr {$channel_index / 4}]
  set column [expr {3 - $channel_index % 4}]
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$array_y + (3 - $row) * $row_pitch}]
  set inst [tile $channel_index]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# SRAM COLUMNS
# Three columns of three between the port registers and the feeder. Column A is mirrored and column B
# is not, so that both face the channel between them. Column C stands back to back with B, two halos
# from it, and is mirrored to face the feeder. Each weight SRAM of set 0 shares its capture register
# with its twin of set 1, so twins face one channel side by side. SRAMs 0 and 1 feed tile rows 0 and 1
# and sit north, SRAMs 2 and 3 feed rows 2 and 3 and sit south, and the scale SRAM takes the short slot
# of column C.
set port_strip 8.0
set sram_channel 14.0
set sram_width [microns [[$db findMaster fakeram_256x128] getWidth]]
set column_x [dict create \
  A [snap [expr {$core_margin + $port_strip}] $site_width] \
  B [snap [expr {$core_margin + $port_strip + $sram_width + $sram_channel}] $site_width] \
  C [snap [expr {$core_margin + $port_strip + 2 * $sram_width + $sram_channel + 2 * $macro_halo}] $site_width]]
set column_orient [dict create A MY B R0 C MY]
set slots [dict create \
  weight_0 {A north} weight_4 {B north} \
  weight_1 {A middle} weight_5 {B middle} \
  weight_2 {A south} weight_6 {B south} \
  scale {C north} weight_3 {C middle} weight_7 {C south}]
set array_top [expr {$array_y + $array_height}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set role scale
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp $sram_index_pattern [$inst getName] -> index]} {
      error "weight SRAM [$inst getName] has no index that $sram_index_pattern finds"
    }
    set role weight_$index
  } else {
    continue
  }
  lassign [dict get $slots $role] column height
  set sram_height [microns [[$inst getMaster] getHeight]]
  switch $height {
    north { set y [expr {$array_top - $sram_height}] }
    middle { set y [expr {$array_y + ($array_height - $sram_height) / 2}] }
    south { set y $array_y }
  }
  $inst setOrient [dict get $column_orient $column]
  $inst setLocation [expr {round([dict get $column_x $column] * $units)}] [expr {round([snap $y 0.048] * $units)}]
  $inst setPlacementStatus FIRM
  dict unset slots $role
}
if {[dict size $slots]} {
  error "no SRAM found for [dict keys $slots]"
}

# KEEP-OUTS
# Every macro gets a halo in the database, and the tap step cuts the rows by it, so no rows are left
# between columns B and C. Abutting, with 0.02 um between them, they had 275 M4 spacing violations
# where the vias from the M5 straps to one column's supply stripes met the other's obstruction.
set halo [expr {round($macro_halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ROW REGISTERS
source flow/galloon_mxu/row_registers.tcl
