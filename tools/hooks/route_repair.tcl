# The router's setup repair ends with a pass that sizes and buffers every cell when an endpoint is still
# short of its margin. On the top after global routing one endpoint 0.8 ps short (u_tile_7/rst_n) made
# that pass insert 12,395 buffers, most of them in front of scan-in and scan-enable pins on paths that
# met. -few_cells keeps the last steps to the cells of the failing paths.
lappend route_repair_options -few_cells
