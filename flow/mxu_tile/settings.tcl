# DESIGN
set level mxu_tile
set blackboxes {}
set macros {}
set block_libs {}
set block_lefs {}

# FLOORPLAN
set utilization 0.58
set aspect [expr {84.0 / 64.0}]
set core_margin 1.08
set macro_orientations {}

# PINS
set pin_sides {
  north {act_* res_shift rst_n scan_en}
  south {wgt_* clk}
  west {res_in* scan_in*}
  east {res_out* scan_out*}
}
set matched_heights {{res_in res_out} {scan_in scan_out}}
set supply_pin_layer M5

# SCAN
set scan_chains 4

# PLACEMENT AND ROUTING
set place_density 0.70
set min_routing_layer M2
set max_routing_layer M5
