# DESIGN
set level galloon_mxu
set blackboxes {mxu_tile}
set macros {fakeram_256x128 fakeram_256x64}
set block_libs {build/mxu_tile/mxu_tile_SS.lib}
set block_lefs {build/mxu_tile/mxu_tile.lef}

# FLOORPLAN
set core_margin 1.08
set channel 10.0
set west_width 86.0   ;# port registers, three SRAM columns, feeder
set east_width 14.0   ;# collector and result port
set macro_halo 1.08
set tile_index_pattern {^tiles\\?\[([0-9]+)\\?\]\.u_tile$}
set sram_index_pattern {^planes\\?\[([0-7])\\?\]\.}
set row_register_patterns {u_broadcast.row_* u_weight_reader.row_* reset_row*}

# SCAN
set scan_chains 16

# ROUTING
# M8 and M9 carry power only.
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.60
