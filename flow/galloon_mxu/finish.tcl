source flow/galloon_mxu/setup.tcl
read_db $build/eco.odb
read_constraints
source $platform/setRC.tcl

# FILL
# Fillers and decaps go in after routing. They have no signal pins, and the check below shows any that
# meets a wire.
filler_placement $filler_cells
global_connect
check_placement

# ROUTE CHECK
# The check is the router's own, so it stands in a hook. Without a report the stage fails.
file mkdir $build/reports
set check_report $build/reports/final_drc.rpt
file delete $check_report
hook route_check
if {![file exists $check_report]} {
  error "finish: no route check was run"
}
set report [open $check_report]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "finish: $violations router violations after fill"

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/final.v

# GDS
# The tile's own layout goes in for its sixteen instances, and the SRAMs stay empty cells.
set lefs [list $tech_lef {*}$cell_lefs {*}[dict values $macro_lefs] {*}$block_lefs]
exec -ignorestderr klayout -zz -rd design_def=$build/final.def -rd out=$build/final.gds -rd top=$level \
  -rd tech=$layout_tech -rd lefs=[join $lefs " "] -rd cells=[join $cell_gds " "] \
  -rd block=build/mxu_tile/final.gds -rd block_cell=mxu_tile -rd empty=fakeram_.* \
  -r flow/galloon_mxu/stream_gds.py >@ stdout

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints
write_spef $build/final.spef
source flow/common/report_timing.tcl
source flow/galloon_mxu/report_clock.tcl
report_stage_timing final
report_tile_clocks final
