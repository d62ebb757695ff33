source flow/common/setup.tcl
read_db build/mxu_tile/detail_place.odb
source $platform/setRC.tcl

# The model is timed without the port drivers of the tile's constraints, because the top's own cells
# drive the tile's pins and a driver would be counted into every arc.
file mkdir build/galloon_mxu/tile
set constraints [open constraints/mxu_tile_func.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_constraints [open build/galloon_mxu/tile/mxu_tile_model.sdc w]
puts $model_constraints $text
close $model_constraints
read_sdc build/galloon_mxu/tile/mxu_tile_model.sdc
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers build/galloon_mxu/tile/mxu_tile.lef
write_timing_model -library_name mxu_tile_SS build/galloon_mxu/tile/mxu_tile_SS.lib
