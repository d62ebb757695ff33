set step $::env(VIEW_STEP)
set period 833.3

# Lines of NAME QUANTITY VALUE, with no other kind of line.
proc read_figures {file} {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
  set input [open $file]
  set figures {}
  foreach line [split [read $input] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 3} {
      puts "FAIL unparsed line in $file: $line"
      exit 1
    }
    dict set figures [lindex $line 0] [lindex $line 1] [lindex $line 2]
  }
  close $input
  return $figures
}

# LIBRARIES
# Each timing step reads the cells of one corner, because a session with several corners loaded mixes
# them.
if {$step ne "judge"} {
  source flow/common/kit.tcl
  set_thread_count $::env(THREADS)
  set corner $::env(VIEW_CORNER)
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  foreach file [list $::env(VIEW_LIB) {*}[split $::env(VIEW_INPUTS)]] {
    if {![file readable $file]} {
      puts "FAIL cannot read $file"
      exit 1
    }
  }
}

# TOP
# The slew at each tile input and the load on each tile output as the routed top gives them, the worst
# of the sixteen tiles, with the top's own constraints and propagated clocks.
if {$step eq "top"} {
  lassign $::env(VIEW_INPUTS) netlist parasitics
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [dict get $macro_libs $macro]
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $netlist
  if {![link_design galloon_mxu -no_black_boxes]} {
    puts "FAIL the top netlist does not link"
    exit 1
  }
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc constraints/galloon_mxu_func.sdc
  set_propagated_clock [all_clocks]

  set tiles [get_cells -filter "ref_name == mxu_tile" u_tile_*]
  if {[llength $tiles] != 16} {
    puts "FAIL [llength $tiles] tile instances u_tile_* found, 16 expected"
    exit 1
  }
  set worst {}
  set faults 0
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
      set name [get_property $pin lib_pin_name]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        puts "FAIL [get_full_name $pin] is not connected"
        incr faults
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set kind slew
        set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      } else {
        set kind load
        set value [get_property $net capacitance]
      }
      if {![dict exists $worst $name] || $value > [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list $kind $value [get_full_name $tile]]
      }
    }
  }
  set output [open $::env(VIEW_FIGURES) w]
  dict for {name found} $worst {
    lassign $found kind value tile
    puts $output [format "%s %s %.3f" $name $kind $value]
    puts $output [format "%s %s_tile %s" $name $kind $tile]
  }
  close $output
  puts "[dict size $worst] tile pins from [llength $tiles] tiles"
  exit [expr {$faults > 0}]
}

# CLEAN CONSTRAINTS
# Both timing steps take the same constraints: the clock propagated through the tile's own tree or
# the view's arcs, the top's slew at each input and its load on each output, and port delays of 0. No
# uncertainty, derate or driving cell, so each port reads the bare arc. The tile step adds the
# tile's derates for its setup and hold arcs alone. Each step times the two modes of the sign-off:
# func with scan_en held at 0 (every port) and shift with scan_en free (the scan ports, scan_en among
# them).
proc constrain {environment} {
  create_clock -name clk -period $::period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set faults 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set kind [expr {[get_property $port direction] eq "input" ? "slew" : "load"}]
    if {![dict exists $environment $name $kind]} {
      puts "FAIL the top gives no $kind for $name"
      incr faults
      continue
    }
    set value [dict get $environment $name $kind]
    if {$kind eq "slew"} {
      set_input_transition $value $port
    } else {
      set_load $value $port
    }
  }
  set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock clk [all_outputs]
  set_case_analysis 0 [get_ports scan_en]
  return $faults
}

# ARCS
# With port delays of 0, a clock to output arc is the arrival at the port (the period less the setup
# slack, or the hold slack), a setup requirement is the period less the worst setup slack from the
# input, and a hold requirement is the worst hold slack from it with its sign turned. A port that no
# path reaches gets none.
proc write_arcs {file {with_tree 1} {pattern *} {mode func}} {
  set output [open $file w]
  set prefix [expr {$mode eq "func" ? "" : "$mode:"}]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    if {$name eq "scan_en" && $mode eq "func"} {
      puts $output "$name held 0"
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {$input} {
        set arcs [list setup_$edge [expr {$late eq "INF" ? "none" : $::period - $late}] \
          hold_$edge [expr {$early eq "INF" ? "none" : -$early}]]
      } else {
        set arcs [list output_max_$edge [expr {$late eq "INF" ? "none" : $::period - $late}] \
          output_min_$edge [expr {$early eq "INF" ? "none" : $early}]]
      }
      foreach {quantity value} $arcs {
        if {$value ne "none"} {
          set value [format %.3f $value]
        }
        puts $output "$prefix$name $quantity $value"
      }
    }
  }

  # The earliest and latest clock arrival at the registers, each edge from its own time in the
  # waveform, with a macro's clock tree added as its library gives it.
  if {!$with_tree} {
    close $output
    return
  }
  with_output_to_variable text {report_clock_latency -include_internal_latency -digits 3}
  set edge ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to] && $from eq $to} {
      set edge $to
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] && $edge ne ""} {
      puts $output "clk tree_max_$edge $late"
      puts $output "clk tree_min_$edge $early"
      lappend found $edge
    } elseif {![regexp {^(Clock clk|\s*min\s+max|\s*-?[0-9.]+\s+-?[0-9.]+ source latency|\s*-?[0-9.]+\s+network latency \S+|\s+-?[0-9.]+ network latency \S+|-+|\s+-?[0-9.]+ skew|)$} $line]} {
      puts "FAIL unparsed line of the clock latency report: $line"
      exit 1
    }
  }
  close $output
  if {[lsort $found] ne {fall rise}} {
    puts "FAIL the clock latency report gives no latency for [expr {[llength $found] ? "one edge" : "either edge"}]"
    exit 1
  }
}

# Lines of the given classes of arcs from each file, into one.
proc gather {target sources} {
  set output [open $target w]
  foreach {file classes} $sources {
    set input [open $file]
    foreach line [split [read $input] "\n"] {
      if {$line eq ""} continue
      if {[regexp {^(output|tree|setup|hold|held)} [lindex $line 1] -> class] && $class in $classes} {
        puts $output $line
      }
    }
    close $input
  }
  close $output
}

set scan_ports {scan_in* scan_out* scan_en}

# TILE
# The tile's routed netlist with its extracted parasitics. The step also writes a wrapper with one
# instance of the view's cell and the tile's ports, for the view step.
if {$step eq "tile"} {
  lassign $::env(VIEW_INPUTS) environment_file netlist parasitics
  set environment [read_figures $environment_file]
  read_verilog $netlist
  if {![link_design mxu_tile]} {
    puts "FAIL the tile netlist does not link"
    exit 1
  }
  read_spef $parasitics
  set faults [constrain $environment]

  # A path from an input straight to an output would count in both the input's and the output's slack.
  set through [find_timing_paths -from [all_inputs] -to [all_outputs] -unconstrained -group_path_count 1]
  if {[llength $through]} {
    puts "FAIL a path runs from [get_full_name [get_property [lindex $through 0] startpoint]] to an output without a register"
    incr faults
  }
  write_arcs $::env(VIEW_FIGURES).bare
  unset_case_analysis [get_ports scan_en]
  write_arcs $::env(VIEW_FIGURES).shift_bare 0 $scan_ports shift

  # DERATED CHECK ARCS
  # The views keep the tile's derates in their setup and hold arcs, because the top derates cell delays
  # but not checks. Those arcs are held to the tile's timing under the derates of its own constraints,
  # the clock to output and clock tree arcs to its bare timing, which the top then derates itself.
  # Both modes' constraints must give the same derates, since the view has one set of arcs.
  set derates {}
  foreach mode {func shift} {
    set source [open constraints/mxu_tile_$mode.sdc]
    dict set derates $mode [regexp -all -inline -line {^set_timing_derate .*$} [read $source]]
    close $source
  }
  if {[llength [dict get $derates func]] == 0} {
    puts "FAIL constraints/mxu_tile_func.sdc has no set_timing_derate"
    exit 1
  }
  if {[dict get $derates func] ne [dict get $derates shift]} {
    puts "FAIL constraints/mxu_tile_func.sdc and constraints/mxu_tile_shift.sdc give different derates"
    exit 1
  }
  foreach line [dict get $derates func] {
    eval $line
  }
  write_arcs $::env(VIEW_FIGURES).shift_derated 0 $scan_ports shift
  set_case_analysis 0 [get_ports scan_en]
  write_arcs $::env(VIEW_FIGURES).derated 0
  gather $::env(VIEW_FIGURES) [list $::env(VIEW_FIGURES).bare {output tree held} \
    $::env(VIEW_FIGURES).derated {setup hold} $::env(VIEW_FIGURES).shift_bare {output} \
    $::env(VIEW_FIGURES).shift_derated {setup hold}]

  set buses {}
  set directions {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bit {}
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    dict lappend buses $name {*}$bit
    dict set directions $name [get_property $port direction]
  }
  set output [open $::env(VIEW_WRAPPER) w]
  puts $output "module mxu_tile_view ([join [dict keys $buses] {, }]);"
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $output "  [dict get $directions $name] $range$name;"
  }
  puts $output "  mxu_tile u_tile ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
  puts $output "endmodule"
  close $output
  exit [expr {$faults > 0}]
}

# VIEW
# The view's cell in the wrapper, under the same constraints. Every port of the tile must meet a pin
# of the cell, and the cell may have no other signal pins.
if {$step eq "view"} {
  lassign $::env(VIEW_INPUTS) environment_file wrapper
  set environment [read_figures $environment_file]
  read_liberty $::env(VIEW_LIB)
  read_verilog $wrapper
  if {![link_design mxu_tile_view]} {
    puts "FAIL the wrapper of the view does not link"
    exit 1
  }
  set faults [constrain $environment]
  set pins 0
  foreach port [get_ports *] {
    if {[get_pins -quiet u_tile/[get_full_name $port]] eq ""} {
      puts "FAIL the view has no pin [get_full_name $port]"
      incr faults
    } else {
      incr pins
    }
  }
  set cell_pins [llength [get_pins -of_objects [get_cells u_tile]]]
  if {$cell_pins != $pins} {
    puts "FAIL the view's cell has $cell_pins pins, the tile [llength [get_ports *]] ports"
    incr faults
  }
  write_arcs $::env(VIEW_FIGURES).func
  unset_case_analysis [get_ports scan_en]
  write_arcs $::env(VIEW_FIGURES).shift 0 $scan_ports shift
  gather $::env(VIEW_FIGURES) [list $::env(VIEW_FIGURES).func {output tree setup hold held} \
    $::env(VIEW_FIGURES).shift {output setup hold}]
  exit [expr {$faults > 0}]
}

# JUDGEMENT
# Each arc of the view against the tile's own, within 3 ps or 2% of the tile's figure, whichever is
# larger. An arc that the tile or the view cannot time fails.
if {$step eq "judge"} {
  set corner $::env(VIEW_CORNER)
  lassign $::env(VIEW_INPUTS) environment_file tile_file view_file
  set environment [read_figures $environment_file]
  set tile [read_figures $tile_file]
  set view [read_figures $view_file]

  proc figure_of {figures name quantity} {
    if {[dict exists $figures $name $quantity]} {
      return [dict get $figures $name $quantity]
    }
    return missing
  }
  set table [open $::env(VIEW_TABLE) w]
  proc row {args} {
    puts $::table [format "%-16s %-15s %8s %10s %10s %8s %8s %6s  %s" {*}$args]
  }
  row pin arc top tile view diff_ps diff_pct limit verdict

  set arcs {}
  foreach figures [list $tile $view] {
    dict for {name quantities} $figures {
      foreach quantity [dict keys $quantities] {
        lappend arcs [list $name $quantity]
      }
    }
  }
  # Arcs of the shift mode carry the mode before the pin's name.
  set classes {output_max output_min setup hold tree_max tree_min
    {shift output_max} {shift output_min} {shift setup} {shift hold}}
  set counts {}
  set beyond {}
  set worst {}
  set failures {}
  foreach arc [lsort -unique [lsort -dictionary -index 0 [lsort -index 1 $arcs]]] {
    lassign $arc name quantity
    set ours [figure_of $tile $name $quantity]
    set theirs [figure_of $view $name $quantity]
    set mode ""
    set pin $name
    regexp {^(shift):(.*)$} $name -> mode pin
    set top [figure_of $environment $pin [expr {[dict exists $environment $pin slew] ? "slew" : "load"}]]
    if {$quantity eq "held"} {
      set verdict [expr {$ours eq $theirs ? "held" : "FAIL"}]
      row $name held $top $ours $theirs - - - $verdict
      if {$verdict eq "FAIL"} {
        lappend failures "$name is held at $ours in the tile and $theirs in the view"
      }
      continue
    }
    if {![regexp {^(.*)_(rise|fall)$} $quantity -> class edge] || [set class [string trim "$mode $class"]] ni $classes} {
      lappend failures "$name has an unknown arc $quantity"
      continue
    }
    dict incr counts $class
    if {![string is double -strict $ours] || ![string is double -strict $theirs]} {
      row $name $quantity $top $ours $theirs - - - FAIL
      lappend failures "$name $quantity cannot be timed: tile $ours, view $theirs"
      dict lappend beyond $class $name
      continue
    }
    set difference [expr {$theirs - $ours}]
    set limit [expr {max(3.0, 0.02 * abs($ours))}]
    set percent [expr {abs($ours) > 0 ? 100.0 * $difference / abs($ours) : 0.0}]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    row $name $quantity $top $ours $theirs [format %.2f $difference] [format %.2f $percent] [format %.2f $limit] $verdict
    if {$verdict eq "FAIL"} {
      dict lappend beyond $class $name
    }
    foreach {measure value} [list ps $difference pct $percent] {
      if {![dict exists $worst $class $measure] || abs($value) > abs([lindex [dict get $worst $class $measure] 0])} {
        dict set worst $class $measure [list $value "$name $edge"]
      }
    }
  }
  close $table

  # One line a class: the largest difference in ps and in percent, each with its pin and edge.
  set failed 0
  foreach class $classes {
    if {![dict exists $counts $class]} {
      puts "FAIL $corner $class: no arc of this class was compared"
      incr failed
      continue
    }
    foreach measure {ps pct} {
      if {[dict exists $worst $class $measure]} {
        lassign [dict get $worst $class $measure] value where
        puts [format "FIGURE tile_views_%s_%s_%s %.1f %s" $corner [string map {" " _} $class] $measure $value $where]
      }
    }
    set count [dict get $counts $class]
    if {[dict exists $beyond $class]} {
      set pins [lsort -dictionary -unique [dict get $beyond $class]]
      set where [expr {[llength $pins] == 1 ? [lindex $pins 0] : "[llength $pins] pins from [lindex $pins 0] to [lindex $pins end]"}]
      puts "FAIL $corner $class: [llength [dict get $beyond $class]] of $count arcs beyond 3 ps or 2%, on $where"
      incr failed
    } else {
      puts "PASS $corner $class: $count arcs within 3 ps or 2%"
    }
  }
  foreach failure [lrange $failures 0 9] {
    puts "FAIL $corner $failure"
  }
  incr failed [llength $failures]
  if {$failed} {
    puts "TILE VIEWS FAIL $corner"
    exit 1
  }
  puts "TILE VIEWS PASS $corner"
  exit
}

puts "FAIL unknown step $step"
exit 1
