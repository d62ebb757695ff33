source flow/common/setup.tcl
read_db $build/detail_place.odb
source $platform/setRC.tcl

# FUNCTIONAL MODE
# The sign-off constraints with scan shift off, on placement parasitics and ideal clocks.
read_sdc constraints/galloon_mxu_func.sdc
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/placed_func_setup.txt
report_checks -path_delay max -format end -group_path_count 50 -digits 1 > $build/reports/placed_func_endpoints.txt
report_design_area > $build/reports/placed_area.txt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing 0
foreach pin [get_pins -hierarchical */D] {
  if {[get_property $pin slack_max] < 0} { incr failing }
}
set summary [open $build/reports/placed_func_summary.txt w]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary "failing_d_pins $failing"
close $summary
puts [format "placed timing in func mode at SS: WNS %.1f ps, TNS %.1f ps, %d failing D pins" $wns $tns $failing]
