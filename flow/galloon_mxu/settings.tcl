# DESIGN
set level galloon_mxu
set blackboxes {mxu_tile}
set macros {fakeram_256x128 fakeram_256x64}
set block_libs {build/mxu_tile/mxu_tile_SS.lib}
set block_lefs {build/mxu_tile/mxu_tile.lef}
set block_views [dict create SS build/mxu_tile/mxu_tile_SS.lib FF build/mxu_tile/mxu_tile_FF.lib]

# FLOORPLAN
set core_margin 1.08
# Channels take nearly the 12 um that the floorplan allows, 11.9 um so that the tile pitch stays under
# it once snapped to the tracks. At 10 um the global route overflowed where the vertical channel of the
# row registers meets the channels above and below tile row 1.
set channel 11.9
set west_width 86.0   ;# port registers, three SRAM columns, feeder
set east_width 14.0   ;# collector and result port
set macro_halo 1.08
# Tiles are tiles[N].u_tile or u_tile_N, depending on how the RTL names its instances.
set tile_index_pattern {^(?:tiles\\?\[([0-9]+)\\?\]\.u_tile|u_tile_([0-9]+))$}
set sram_index_pattern {^planes\\?\[([0-7])\\?\]\.}
# Row registers by name, with the bits that each tile row takes of the indexed vector and the half of
# the row's band that holds them: north beside the tiles' activation pins, south beside their weight pins.
set row_register_rows {
  {^u_broadcast\.row_[a-z_]+\\?\[([0-9]+)\\?\]} 1 north
  {^u_weight_reader\.row_data\\?\[([0-9]+)\\?\]} 256 south
  {^u_weight_reader\.row_scale\\?\[([0-9]+)\\?\]} 8 south
  {^u_weight_reader\.row_format\\?\[([0-9]+)\\?\]} 2 south
  {^u_weight_reader\.row_load\\?\[([0-9]+)\\?\]} 4 south
  {^reset_row\\?\[([0-9]+)\\?\]} 1 north
}
# Mid registers by name, with the bits that each half of the array takes of the indexed vector, or the
# half itself.
set mid_register_halves {
  {^u_broadcast\.mid_[a-z_]+\\?\[([0-9]+)\\?\]} 1 {}
  {^u_weight_reader\.half_scale\\?\[([0-9]+)\\?\]} 16 {}
  {^u_weight_reader\.half_fp4\\?\[([0-9]+)\\?\]} 16 {}
  {^u_weight_reader\.north\\?\[} 1 0
  {^u_weight_reader\.south\\?\[} 1 1
}

# Registers that feed both halves stand between them.
set root_register_pattern {^(u_broadcast\.root_|u_weight_reader\.half_(format|slot|valid|restart))}
# Registers whose QN inverters drive the buses over the tiles, and the inverter they get.
set bus_register_pattern {^(u_sequencer\.issue_|u_broadcast\.|u_weight_reader\.(north|south|half_|row_)|reset_row)}
set bus_inverter INVx11
set bus_repeater BUFx6f_ASAP7_75t_R
set bus_register SDFHx3

# SCAN
set scan_chains 16

# ROUTING
# M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60

# TIMING READING
# Every stage reads late data by the cells' own tables, as sign-off does. The router's default reading
# at this supply is 6% faster, and put the routed top's setup 53 ps above sign-off's on the paths from
# the tiles' shadows into the result collector (+55.2 against +2.0 ps).
set late_data_share 1.0

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
# Sign-off holds clock pins to 60 ps at TT on routed wires. Built to that bound, 570 of 11,618 clock pins
# read up to 75 ps, most in the tall regions of the west channel, so the tree aims at two thirds of it.
set clock_max_slew 40
# Leaf clusters are kept small and short, because the registers stand in tall, narrow regions: aimed at
# 40 ps, 181 clock pins still read up to 69 ps at TT on routed wires, the worst on a row register.
set clock_cluster_size 16
set clock_cluster_diameter 30

# REPAIR AFTER THE TREE
set hold_margin 5
set routed_setup_margin 40
set routed_hold_margin 8
# The kit's delay cells, which the platform bars with every cell of fractional drive, serve hold repair
# after the tree. With buffers alone the input ports took about 1,200 of them in the port strip, which
# then had no room left, and one port path missed hold by 3.1 ps at FF.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# GLOBAL ROUTE
# No capacity is held back: a 10% cut on M2 to M7 doubled the overflow at the channel crossings, and
# the tracks that the power stacks take are already counted as blockages.
set route_adjustment 0.0
# Overflow remains where the row register channel meets the channels beside tile row 1, so the stage
# goes on with it and prints the congested gcells.
set allow_congestion 1
