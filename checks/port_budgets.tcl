set step $::env(PORT_STEP)
set groups {input_setup input_hold output_setup output_hold}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# TIMING
# One level, one corner and one SDC a session, since a session with several corners loaded can time a
# path with the wrong corner's delays.
if {$step eq "time"} {
  source flow/common/kit.tcl
  set_thread_count $::env(THREADS)
  set level $::env(PORT_LEVEL)
  set corner $::env(PORT_CORNER)
  set inputs [list $::env(PORT_NETLIST) $::env(PORT_SPEF) $::env(PORT_SDC)]
  if {$level eq "galloon_mxu"} {
    lappend inputs $::env(PORT_TILE_VIEW)
  }
  foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} {
      fail "cannot read $file"
    }
  }

  # LIBRARIES
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  if {$level eq "galloon_mxu"} {
    foreach macro {fakeram_256x128 fakeram_256x64} {
      read_liberty [dict get $macro_libs $macro]
    }
    read_liberty $::env(PORT_TILE_VIEW)
  }

  # DESIGN
  # The level is linked from its final netlist, so that no setting that the router keeps in its
  # database enters the timing.
  read_verilog $::env(PORT_NETLIST)
  if {![link_design $level -no_black_boxes]} {
    fail "$::env(PORT_NETLIST) does not link"
  }
  if {[catch {read_spef $::env(PORT_SPEF)} message]} {
    fail "$::env(PORT_SPEF) does not load: $message"
  }

  # CONSTRAINTS
  # The project's SDC places its budgets at the mean arrival only once the tree is marked as built.
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(PORT_SDC)} message]} {
    fail "$::env(PORT_SDC) does not load: $message"
  }
  set_propagated_clock [all_clocks]

  # PORTS WITHOUT A DELAY
  # The report can also carry the timer's first warnings on the tile views, which are no gaps.
  with_output_to_variable report {check_setup -no_input_delay -no_output_delay}
  set gaps [regexp -all -inline -line {^.*ports missing set_(?:input|output)_delay.*$} $report]
  if {[llength $gaps] > 0} {
    foreach line $gaps {
      puts "FAIL [string trim $line]"
    }
    fail "$::env(PORT_SDC) leaves ports without a delay"
  }

  set figures [open $::env(PORT_FIGURES).new w]
  if {[info commands mean_clock_arrival] ne ""} {
    puts $figures [format "FIGURE mean_clock_arrival_ps %.1f" [mean_clock_arrival clk]]
  }
  # The project's SDC keeps the words of its budgets, with the reference pin, in outside.
  if {[info exists ::outside] && [llength $::outside] == 4} {
    puts $figures "FIGURE reference_pin [get_full_name [lindex $::outside 3]]"
  }

  # PORT PATHS
  # Inputs are timed to every endpoint that they reach, flops, clock gate enables and the pins of
  # SRAMs and tiles alike, and outputs from every startpoint.
  set ports_in [all_inputs -no_clocks]
  set ports_out [all_outputs]
  if {[llength [find_timing_paths -from $ports_in -to $ports_out -path_delay min_max]] > 0} {
    fail "an input reaches an output without a register"
  }
  file mkdir $::env(PORT_REPORTS)
  foreach group $groups {
    lassign [split $group _] direction check
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set ends [expr {$direction eq "input" ? [list -from $ports_in] : [list -to $ports_out]}]
    set paths [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $direction path for $check"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $figures [format "FIGURE %s_ps %.1f %s %s" $group [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks {*}$ends -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 1 \
      > $::env(PORT_REPORTS)/$group.txt
  }
  close $figures
  file rename -force $::env(PORT_FIGURES).new $::env(PORT_FIGURES)
  puts "PORT BUDGETS timed $level at $corner with $::env(PORT_SDC)"
  exit
}

# TABLE
# PORT_INPUTS lists LEVEL CORNER PROJECT HANDOFF, the last two the figures of the two sessions. Every
# group must have a figure in both.
if {$step eq "table"} {
  proc read_figures {file} {
    set figures {}
    if {![file readable $file]} {
      return $figures
    }
    set input [open $file]
    foreach line [split [read $input] "\n"] {
      if {[regexp {^FIGURE (\S+)_ps (-?[0-9.]+)} $line -> name value]} {
        dict set figures $name $value
      } elseif {[regexp {^FIGURE reference_pin (\S+)} $line -> pin]} {
        dict set figures reference_pin $pin
      }
    }
    close $input
    return $figures
  }

  set row "%-12s %-6s %-13s %11s %11s %11s"
  puts [format $row level corner group project_ps handoff_ps difference]
  set missing {}
  set references {}
  foreach {level corner project_file handoff_file} $::env(PORT_INPUTS) {
    set project [read_figures $project_file]
    set handoff [read_figures $handoff_file]
    foreach group $groups {
      foreach {figures file} [list $project $project_file $handoff $handoff_file] {
        if {![dict exists $figures $group]} {
          lappend missing "no $group figure in $file"
        }
      }
      if {![dict exists $project $group] || ![dict exists $handoff $group]} continue
      set ours [dict get $project $group]
      set theirs [dict get $handoff $group]
      puts [format $row $level $corner $group $ours $theirs [format %+.1f [expr {$theirs - $ours}]]]
    }
    if {[dict exists $project mean_clock_arrival] && [dict exists $project reference_pin]} {
      lappend references [format "REFERENCE %s %s: mean clock arrival %.1f ps, project budgets from %s" \
        $level $corner [dict get $project mean_clock_arrival] [dict get $project reference_pin]]
    }
  }
  puts [join $references "\n"]
  foreach line $missing {
    puts "FAIL $line"
  }
  if {[llength $missing]} {
    puts "PORT BUDGETS FAIL [llength $missing] figures missing"
    exit 1
  }
  puts "PORT BUDGETS PASS"
  exit
}

fail "unknown step $step"
