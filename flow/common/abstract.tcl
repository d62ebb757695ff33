source flow/common/setup.tcl
read_db $build/final.odb
file mkdir $build/abstract

# MODEL CONSTRAINTS
# The port drivers leave the model's constraints, because a driving cell on clk would count into every arc.
# The derates stay. The setup and hold arcs then carry the OCV of the paths inside the tile, which the top
# does not put on check arcs, while the clock to output and clock tree arcs are written without it and
# take the top's own derates.
set source [open constraints/${level}_func.sdc]
set model_sdc $build/abstract/${level}_model.sdc
set target [open $model_sdc w]
# The shift enable is left free as well, so that the views carry its setup and hold arcs beside those
# of the scan chains, for the top's shift mode and the chip's own scan timing.
puts $target [regsub -all -line {^(set_driving_cell|set_case_analysis .*scan_en).*$} [read $source] {}]
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
hook views

# The parasitics are the routed level's own extraction, as the flat timing and the hand-off read them.
# Extraction in this session without timing annotation left the views on pin loads alone, and the
# clock to res_out arcs came out about 90 ps short of the tile's own timing.
read_spef $build/final.spef

# VIEWS
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
