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
set frozen_outline {81.918 62.910}   ;# um, at the RTL freeze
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

# CLOCK TREE
# Port registers must sit within 30 ps of the mean clock arrival, so the skew bound is that figure.
set clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60

# REPAIR AFTER THE TREE
# Hold inside a block reads a few ps worse in flat timing of the top than alone, so the tile keeps 8 ps
# by the router's reading, which sign-off's extraction puts 1 to 2 ps lower.
set hold_margin 8

# REPAIR ON EXTRACTED WIRES
# Sign-off read the accumulator's recurrence 23 ps slower than the router's extraction did (+18.2 ps
# against -4.6 ps at SS, with the shadow select in 64 copies), so setup repair keeps 30 ps in hand.
set setup_margin 30

# GLOBAL ROUTE
# The via stacks from the M2 rails to each M5 strap already take M2 to M4 tracks in the strap columns.
# The platform's 25% cut on top of them left 12 gcell edges over capacity beside two straps in the
# middle of the tile, where the accumulator is placed. A 10% cut still left one or two there after
# repair, and 5% leaves none.
set route_adjustment 0.05

# LEAKAGE
# After routing, cells with this much setup slack go to RVT while the tile's worst setup and hold
# slacks lose no more than the allowed amounts.
set leakage_min_slack 40
set leakage_setup_loss 1.0
set leakage_hold_loss 0.5
