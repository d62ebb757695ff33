# Reports after a placement step go to build/LEVEL/reports/STAGE_*, with one summary line in the log.
proc report_placed_timing {stage} {
  set folder $::build/reports
  file mkdir $folder
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $folder/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $folder/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set summary [open $folder/${stage}_summary.txt w]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $summary
  puts [format "%s timing at SS: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
}
