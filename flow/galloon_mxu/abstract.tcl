source flow/galloon_mxu/setup.tcl
read_db $build/final.odb

# VIEW
# The cluster places the unit by this LEF. Its timing is given by the tile's views and the top's
# netlist, SPEF and constraints.
write_abstract_lef -bloat_occupied_layers $build/$level.lef
