# Setup and hold repair on extracted wires, with the changed cells routed again, at the margins that
# the stage sets in repair_setup_margin and repair_hold_margin.
repair_routed_timing -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]
