set corners {SS FF}
source flow/common/setup.tcl
read_db $build/leakage.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
hook place
hook coupling

# FILL
# Fillers and decaps go in after routing. They have no signal pins, and the check below would show
# any that meets a wire.
filler_placement $filler_cells
global_connect
check_placement
file mkdir $build/reports
detailed_route -check_only -output_drc $build/reports/final_drc.rpt
set report [open $build/reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "finish: $violations router violations after fill, [check_wiring] wiring faults"

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/final.v

# GDS
exec -ignorestderr klayout -zz -rd design_def=$build/final.def -rd out=$build/final.gds -rd top=$level \
  -rd tech=$layout_tech -rd lefs=[join [list $tech_lef {*}$cell_lefs] " "] -rd cells=[join $cell_gds " "] \
  -r flow/common/stream_gds.py >@ stdout

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
source flow/common/report_timing.tcl
report_stage_timing final
