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

# Reports after the clock tree: setup over all corners, hold at each, the tree's latency and skew, and
# the design area, with one summary line in the log.
proc report_stage_timing {stage} {
  set folder $::build/reports
  file mkdir $folder
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $folder/${stage}_setup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.txt
  set summary [open $folder/${stage}_summary.txt w]
  puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  set line [format "%s timing: WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]

  # HOLD BY CORNER
  foreach corner $::corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $folder/${stage}_hold_$corner.txt
    set hold [sta::worst_slack -min -corner $corner]
    puts $summary [format "hold_%s_ps %.1f" $corner $hold]
    puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
    append line [format ", hold %s %.1f ps" $corner $hold]
  }

  # CLOCK TREE
  # Insertion is the latency of the register clock pins at the first corner, rising edges.
  with_output_to_variable latency {report_clock_latency -corner $::corner -digits 1}
  with_output_to_variable skew {report_clock_skew -digits 1}
  with_output_to_variable hold_skew {report_clock_skew -hold -digits 1}
  set clock_report [open $folder/${stage}_clock.txt w]
  puts $clock_report "$latency\n$skew\n$hold_skew"
  close $clock_report
  if {[regexp -line {^\s*(\S+)\s+(\S+) latency$} $latency -> earliest latest]} {
    puts $summary "insertion_min_ps $earliest"
    puts $summary "insertion_max_ps $latest"
    puts $summary [format "clock_spread_ps %.1f" [expr {$latest - $earliest}]]
    append line ", insertion $earliest to $latest ps"
  }
  if {[regexp -line {^\s*(\S+) setup skew$} $skew -> setup_skew]} {
    puts $summary "setup_skew_ps $setup_skew"
  }

  # AREA
  with_output_to_variable area {report_design_area}
  if {[regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization]} {
    puts $summary "area_um2 $cell_area"
    puts $summary "utilization_pct $utilization"
    append line ", area $cell_area um2 ($utilization%)"
  }
  puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  close $summary
  puts $line
}
