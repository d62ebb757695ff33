source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set step $::env(FLAT_STEP)

# PLACED TOP
# Before the top is routed, its netlist and parasitics estimated from placement are written from the
# placed database, and the timing session reads them like the routed top's files.
if {$step eq "export"} {
  foreach lib [dict get $corner_libs SS] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [dict get $macro_libs $macro]
  }
  read_liberty build/mxu_tile/mxu_tile_SS.lib
  read_db $::env(FLAT_DB)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $::env(FLAT_TOP_NETLIST)
  exit
}

set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set failures {}

# LIBRARIES
# Setup and hold are both timed at SS and at FF. The SRAMs have one view, read at both.
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner [dict get $macro_libs $macro]
  }
}

# NETLISTS
# The tile module comes from its routed netlist, so the top's sixteen instances are timed flat.
foreach file [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design galloon_mxu -no_black_boxes]} {
  puts "FAIL the netlists do not link"
  exit 1
}

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set tiles 0
foreach instance [get_cells -filter "ref_name == mxu_tile" *] {
  read_spef -path [get_full_name $instance] $::env(FLAT_TILE_SPEF)
  incr tiles
}
if {$tiles != 16} {
  lappend failures "$tiles tile instances found, 16 expected"
}

# Drivers without parasitics pass only when their net has no load, as a buffer left behind by repair.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend failures "unparsed line of the annotation report: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr missing
    if {$missing <= 5} {
      lappend failures "[get_full_name $net] has $loads loads and no parasitics"
    }
  }
}
puts "FIGURE flat_nets_without_parasitics $missing"

# CONSTRAINTS
# The routed top has its clock tree, so clocks propagate through it and through the tiles' trees.
# On the placed top every clock is ideal.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/galloon_mxu_${mode}.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The flow's placement hook is left out on purpose. It estimates crosstalk from neighbouring wires,
# which a design linked from Verilog does not have, and then slowed every path inside the tiles by
# some 160 ps. Without it a tile's worst path reads as in the tile's own final report.

# PATH GROUPS
# The SDC places port delays at the mean clock arrival of every register, which in the flat netlist
# takes in the tiles' flops and lies later than at the top alone. Sign-off times the ports against the
# top's own registers, so port paths are reported here and only paths between registers are judged.
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]

# $delay is max or min. Gives the worst slack of the group, the total of its negative slacks and the
# number of failing endpoints.
proc group_slack {group delay corner} {
  set worst [find_timing_paths -path_group $group -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $worst] == 0} {
    return {}
  }
  set total 0.0
  set failing [find_timing_paths -path_group $group -path_delay $delay -corner $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

# SLACK
# The pipeline depth is frozen, so flat slack at the frozen latency is plain setup and hold slack.
set folder $::env(FLAT_REPORTS)
file mkdir $folder
foreach corner {SS FF} {
  foreach {delay name} {max setup min hold} {
    foreach group {clk ports} {
      set label [expr {$group eq "clk" ? "" : "_ports"}]
      report_checks -path_group $group -path_delay $delay -corner $corner -group_path_count 10 -digits 1 \
        > $folder/${mode}_${corner}_${name}${label}.txt
      set found [group_slack $group $delay $corner]
      if {$found eq ""} {
        if {$group eq "clk"} {
          lappend failures "no $name path between registers at $corner"
        }
        continue
      }
      lassign $found worst total count
      puts [format "FIGURE flat_%s_%s_%s%s_ps %.1f" $mode $corner $name $label $worst]
      puts [format "FIGURE flat_%s_%s_%s%s_tns_ps %.1f" $mode $corner $name $label $total]
      if {$group eq "clk" && $worst < 0} {
        lappend failures [format "%s at %s misses by %.1f ps at %d endpoints" $name $corner [expr {-$worst}] $count]
      }
    }
  }
}

# ACROSS THE TILE BOUNDARY
# Worst slack from the top's registers into the tiles' registers and from the tiles' registers into the
# top's, which move in opposite directions as the tiles' clock pins move in the top's tree.
set tile_clocks {}
set top_clocks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[string match u_tile_* [get_full_name $pin]]} {
    lappend tile_clocks $pin
  } else {
    lappend top_clocks $pin
  }
}
set tile_data [get_pins -of_objects [get_cells -of_objects $tile_clocks] -filter "direction == input"]
set top_data [get_pins -of_objects [get_cells -of_objects $top_clocks] -filter "direction == input"]
foreach corner {SS FF} {
  foreach {delay name} {max setup min hold} {
    foreach {label from to} [list into_tiles $top_clocks $tile_data out_of_tiles $tile_clocks $top_data] {
      set worst [find_timing_paths -from $from -to $to -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $worst] == 0} {
        lappend failures "no $name path $label at $corner"
        continue
      }
      puts [format "FIGURE flat_%s_%s_%s_%s_ps %.1f" $mode $corner $name $label [get_property [lindex $worst 0] slack]]
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $mode mode, clocks $clocks, [llength $failures] faults"
  exit 1
}
puts "FLAT TIMING PASS $mode mode, clocks $clocks"
