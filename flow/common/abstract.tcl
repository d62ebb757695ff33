source flow/common/setup.tcl
read_db $build/final.odb
file mkdir $build/abstract

# MODEL CONSTRAINTS
# The port drivers leave the model's constraints, because a driving cell on clk would count into every arc.
set source [open constraints/${level}_func.sdc]
set model_sdc $build/abstract/${level}_model.sdc
set target [open $model_sdc w]
puts $target [regsub -all -line {^set_driving_cell.*$} [read $source] {}]
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# VIEWS
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
