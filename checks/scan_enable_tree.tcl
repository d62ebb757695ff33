source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set level $::env(SCAN_ENABLE_LEVEL)
set budget $::env(SCAN_ENABLE_BUDGET_PS)
set failures {}

proc fail {message} {
  puts "FAIL $message"
  puts "SCAN ENABLE FAIL $::level"
  exit 1
}

# INPUTS
# The top is read flat, with the routed tile netlist under each of its sixteen instances.
set sdc constraints/${level}_shift.sdc
if {$level eq "mxu_tile"} {
  set netlist $::env(SCAN_ENABLE_TILE_NETLIST)
  set parasitics $::env(SCAN_ENABLE_TILE_SPEF)
  set inputs [list $netlist $parasitics $sdc]
} else {
  set netlist $::env(SCAN_ENABLE_TOP_NETLIST)
  set parasitics $::env(SCAN_ENABLE_TOP_SPEF)
  set inputs [list $netlist $parasitics $::env(SCAN_ENABLE_TILE_NETLIST) $::env(SCAN_ENABLE_TILE_SPEF) $sdc]
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
if {![string is double -strict $budget]} {
  fail "the budget '$budget' is no number"
}

# LIBRARIES
foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
if {$level eq "galloon_mxu"} {
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [dict get $macro_libs $macro]
  }
}

# DESIGN
if {$level eq "galloon_mxu"} {
  read_verilog $::env(SCAN_ENABLE_TILE_NETLIST)
}
read_verilog $netlist
if {![link_design $level -no_black_boxes]} {
  fail "$netlist does not link"
}
if {[catch {read_spef $parasitics} message]} {
  fail "$parasitics does not load: $message"
}
if {$level eq "galloon_mxu"} {
  set tiles [get_cells -quiet -filter "ref_name == mxu_tile" *]
  if {[llength $tiles] != 16} {
    fail "[llength $tiles] tile instances found, 16 expected"
  }
  foreach tile $tiles {
    if {[catch {read_spef -path [get_full_name $tile] $::env(SCAN_ENABLE_TILE_SPEF)} message]} {
      fail "$::env(SCAN_ENABLE_TILE_SPEF) does not load on [get_full_name $tile]: $message"
    }
  }
}

# CONSTRAINTS
# The driver and the derates come from the level's shift constraints. scan_en starts at 0 on a clock
# of its own, and clk is left undefined so that no register launches, so each arrival is the
# insertion from the pin.
set source [open $sdc]
set text [read $source]
close $source
set derates [regexp -all -inline -line {^set_timing_derate .*$} $text]
set driving [regexp -all -inline -line {^set_driving_cell .*$} $text]
if {[llength $derates] == 0 || [llength $driving] == 0} {
  fail "$sdc gives no set_timing_derate or no set_driving_cell"
}
foreach line [concat $driving $derates] {
  eval $line
}
create_clock -name scan_launch -period 10000
set_input_delay 0 -clock scan_launch [get_ports scan_en]

# TREE
# From the pin through buffers and inverters to the scan enables of the flops and the test enables
# of the clock gates. Any other load would be a sink that the report leaves out, so it fails. A tile's
# input pin leads on to the net of the same name inside the tile, on the same level of the tree. At
# the top, the buffers and levels of its own part are counted apart as well.
set drivers [list [get_ports scan_en]]
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set depth 0
set buffers {all 0 top 0}
set levels {all 0 top 0}
set sinks {}
set others {}
while {[llength $nets] > 0} {
  set next {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [lindex $nets $index] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner eq ""} {
          lappend others $pin
        } else {
          lappend nets $inner
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set library_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {[get_property $pin lib_pin_name] eq "SE" && ([string match SDF* $master] || [string match ICG* $master])} {
        lappend sinks $pin
      } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        set places all
        if {$level eq "galloon_mxu" && ![string match u_tile_* [get_full_name $cell]]} {
          lappend places top
        }
        foreach place $places {
          dict incr buffers $place
          dict set levels $place [expr {max([dict get $levels $place], $depth + 1)}]
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend drivers $output
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend next $output_net
        }
      } else {
        lappend others $pin
      }
    }
  }
  set nets $next
  incr depth
}
puts "FIGURE scan_enable_${level}_buffers [dict get $buffers all]"
puts "FIGURE scan_enable_${level}_levels [dict get $levels all]"
if {$level eq "galloon_mxu"} {
  puts "FIGURE scan_enable_${level}_top_buffers [dict get $buffers top]"
  puts "FIGURE scan_enable_${level}_top_levels [dict get $levels top]"
}
if {[llength $sinks] == 0} {
  fail "scan_en reaches no scan or test enable"
}
if {[llength $others] > 0} {
  lappend failures "scan_en reaches [llength $others] pins that are no scan or test enable, such as\
    [get_full_name [lindex $others 0]] of [get_property [get_cells -of_objects [lindex $others 0]] ref_name]"
}

# Every scan and test enable of the level must be among the sinks.
set enables 0
foreach pin [get_pins -quiet -hierarchical */SE] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    incr enables
  }
}
if {$enables != [llength $sinks]} {
  lappend failures "[llength $sinks] sinks on the tree, but the level has $enables scan and test enables"
}

# PARASITICS
# Every driver on the tree must have its net's parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $name]} continue
  if {[llength $name] != 1} {
    fail "unparsed line of the annotation report: $line"
  }
  dict set unannotated $name 1
}
set bare 0
foreach driver $drivers {
  if {[dict exists $unannotated [get_full_name $driver]]} {
    incr bare
    if {$bare <= 5} {
      lappend failures "the net driven by [get_full_name $driver] on the tree has no parasitics"
    }
  }
}

# ARRIVALS
# The latest arrival takes the late derate and the worse edge, the earliest the early derate and the
# better edge. At the top, its own sinks and those inside the tiles are given apart.
set rows {}
set groups {}
set unreached 0
foreach pin $sinks {
  set late [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set early [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  set timed 1
  foreach value [concat $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set timed 0
    }
  }
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {!$timed} {
    incr unreached
    if {$unreached <= 5} {
      lappend failures "$name has no arrival from scan_en"
    }
    continue
  }
  set latest [tcl::mathfunc::max {*}$late]
  set earliest [tcl::mathfunc::min {*}$early]
  lappend rows [list $name $master $earliest $latest]
  set kind [expr {[string match ICG* $master] ? "gates" : "flops"}]
  if {$level eq "galloon_mxu"} {
    set kind [expr {[string match u_tile_* $name] ? "tile" : "top"}]_$kind
  }
  foreach group [list all $kind] {
    set count [expr {[dict exists $groups $group count] ? [dict get $groups $group count] + 1 : 1}]
    dict set groups $group count $count
    if {![dict exists $groups $group latest] || $latest > [dict get $groups $group latest]} {
      dict set groups $group latest $latest
      dict set groups $group latest_pin $name
    }
    if {![dict exists $groups $group earliest] || $earliest < [dict get $groups $group earliest]} {
      dict set groups $group earliest $earliest
    }
  }
}
set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report [format "%-70s %-22s %10s %10s" pin cell earliest_ps latest_ps]
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $report [format "%-70s %-22s %10.1f %10.1f" {*}$row]
}
close $report
if {![dict exists $groups all]} {
  fail "no sink has an arrival from scan_en"
}

foreach group [lsort [dict keys $groups]] {
  set figures [dict get $groups $group]
  puts [format "FIGURE scan_enable_%s_%s_pins %d" $level $group [dict get $figures count]]
  puts [format "FIGURE scan_enable_%s_%s_earliest_ps %.1f" $level $group [dict get $figures earliest]]
  puts [format "FIGURE scan_enable_%s_%s_latest_ps %.1f %s" $level $group [dict get $figures latest] \
    [dict get $figures latest_pin]]
}

# BUDGET
set latest [dict get $groups all latest]
set slack [expr {$budget - $latest}]
puts [format "FIGURE scan_enable_%s_slack_ps %.1f" $level $slack]
if {$slack < 0} {
  lappend failures [format "the latest arrival, %.1f ps at %s, is %.1f ps over the budget of %.1f ps" \
    $latest [dict get $groups all latest_pin] [expr {-$slack}] $budget]
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "SCAN ENABLE FAIL $level"
  exit 1
}
puts [format "SCAN ENABLE PASS %s: %d sinks at %.1f to %.1f ps, %.1f ps within the budget of %.1f ps" $level \
  [dict get $groups all count] [dict get $groups all earliest] $latest $slack $budget]
