set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/galloon_mxu/tiles.tcl
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $units}]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 AND M9 PITCHES
# The M8 straps come in VDD and VSS pairs, four pairs to a tile row pitch, centred on the tile rows,
# so every tile has its landings at the same heights. Straps of 0.48 um keep the spacing table at
# 0.04 um between the two of a pair, where 0.5 um straps would need 0.5 um. M9 repeats at a sixth of
# the tile column pitch, which keeps the drop along M8 between two M9 feeds near 1 mV over a tile.
set row_pitch [expr {double([[[tile 0] getBBox] yMin] - [[[tile 4] getBBox] yMin]) / $units}]
set column_pitch [expr {double([[[tile 0] getBBox] xMin] - [[[tile 1] getBBox] xMin]) / $units}]
set tile_box [[tile 12] getBBox]
set tile_y [expr {double([$tile_box yMin]) / $units}]
set tile_height [expr {double([$tile_box yMax] - [$tile_box yMin]) / $units}]
set m8_pitch [expr {$row_pitch / 4}]
set m8_width 0.48
set m8_spacing 0.08
set first_pair [expr {$tile_y + ($tile_height - 3 * $m8_pitch) / 2}]
set m8_offset [expr {fmod($first_pair - ($m8_width + $m8_spacing) / 2 - $core_y, $m8_pitch)}]
set m9_pitch [expr {$column_pitch / 6}]
puts [format "M8 pairs every %.3f um, the first centred %.3f um above each tile's lower edge; M9 every %.3f um" \
  $m8_pitch [expr {$first_pair - $tile_y}] $m9_pitch]

# CORE GRID
# Rails on M1 with M2 over them and M5 straps wherever the top has rows, and an M8 and M9 mesh over
# everything. The M9 straps are the supply pins of the top.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 repeats every 2.7 um, twice as dense as in the tile, because the row registers crowd the channel
# between tile columns 1 and 2 and its rails drop the most.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays in the stacks from M5 to M8 stand 34 nm apart, where the deck wants 45.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
# The default cut pitch between M8 and M9 breaks the deck's via spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4 stripes across the full width, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# TILES
# Via stacks from every M8 strap down to the tile's M5 supply pins.
define_pdn_grid -name tile -macro -cells mxu_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.078
