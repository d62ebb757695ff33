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

# SCAN
set scan_chains 4

# ROUTING
set min_routing_layer M2
set max_routing_layer M5

# PLACEMENT
set place_density 0.70
