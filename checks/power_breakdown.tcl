source flow/common/kit.tcl
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# DESIGN
# The same session as the power step of the targets check: top and tile netlists, each tile's
# parasitics read by its instance path, the functional constraints.
foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty [dict get $macro_libs $macro]
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {![link_design galloon_mxu -no_black_boxes]} {
  fail "the netlists do not link"
}
read_spef $::env(POWER_TOP_SPEF)
set tiles {}
foreach instance [get_cells -filter "ref_name == mxu_tile" *] {
  lappend tiles [get_full_name $instance]
  read_spef -path [get_full_name $instance] $::env(POWER_TILE_SPEF)
}
read_sdc constraints/galloon_mxu_func.sdc
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set sample_tile $::env(POWER_TILE)
if {$sample_tile ni $tiles} {
  fail "no tile instance $sample_tile"
}

# UNITS BY NAME
# Registers keep their RTL names, so each unit is a set of name patterns. Cells of the clock network
# form each level's clock tree whatever their names, and macros are left out of every sum.
set top_units {
  port_registers   {act_port_* wgt_port_*}
  reset_registers  {reset_port* reset_row*}
  config_decoder   {u_config_decoder.*}
  act_queue        {u_act_queue.*}
  broadcast        {u_broadcast.*}
  weight_loader    {u_weight_loader.*}
  weight_reader    {u_weight_reader.*}
  sequencer        {u_sequencer.*}
  result_collector {u_result_collector.res_* u_result_collector.capture_* u_result_collector.row_select*
    u_result_collector.write_pointer* u_result_collector.count* u_result_collector.buffer_empty*
    u_result_collector.empty_select* u_result_collector.read_select*}
  result_buffer    {u_result_collector.entries* u_result_collector.buffer_entries*}
}
set tile_units {
  stage_registers  {data_5* scale_* format_copy_5* token_* first_* wswap_5* valid_* last_* exponent_* nan_*}
  weight_registers {u_weights.*}
  lanes            {lanes*}
  sum_tree         {u_sum_tree.*}
  accumulator      {u_accumulator.*}
}

# CELL MASTERS
set pin_directions {}
set sequential_masters {}
set macro_masters {}
foreach lib_cell [get_lib_cells */*] {
  set lib_name [get_name $lib_cell]
  if {[get_property $lib_cell is_macro] || [get_property $lib_cell is_memory]} {
    dict set macro_masters $lib_name 1
    continue
  }
  set directions {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    dict set directions [get_name $lib_pin] [get_property $lib_pin direction]
  }
  dict set pin_directions $lib_name $directions
  if {[get_property $lib_cell is_sequential]} {
    dict set sequential_masters $lib_name 1
  }
}

# CLOCK NETWORK
# A cell belongs to the clock network when every output it has carries a clock.
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {![llength [get_property $pin clocks]] || [get_property $pin is_hierarchical]} continue
  set instance [get_cells -of_objects $pin]
  set clock_driver([get_full_name $instance]) $instance
}
foreach cell [array names clock_driver] {
  set clock_cell($cell) 1
  foreach pin [get_pins -of_objects $clock_driver($cell) -filter "direction == output"] {
    if {![llength [get_property $pin clocks]]} {
      unset clock_cell($cell)
      break
    }
  }
}

# CONNECTIVITY
# Cells that synthesis and the router made carry no unit name. Each goes to the unit of the nearest
# named or clock cell that it feeds, counted in cells, so a clock gate's enable logic joins the clock
# tree. A cell that feeds none goes to the unit of the nearest one that feeds it. Cells that reach
# neither are links fed from tile or macro pins, or tie cells, and stay in lines of their own.
# $level prefixes every key, $prefix turns a netlist name into the session's full name.
proc attribute {level file prefix units} {
  global pin_directions clock_cell master_of unit_of clock_sinks
  set channel [open $file]
  set text [read $channel]
  close $channel

  set order {}
  foreach statement [split $text ";"] {
    if {[regexp {^\s*(?:input|output)\s+(?:\[[^]]*\]\s*)?\\?(\S+)\s*$} $statement -> port]} {
      set ports($port) 1
      continue
    }
    if {![regexp {^\s*(\w+)\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> cell_master name body]} continue
    if {[dict exists $::macro_masters $cell_master]} {
      set master_of($level,$name) $cell_master
      continue
    }
    if {![dict exists $pin_directions $cell_master]} continue
    set master_of($level,$name) $cell_master
    set inputs($name) {}
    set outputs($name) {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^\s()]+)\s*\)} $body] {
      if {![dict exists $pin_directions $cell_master $pin]} {
        fail "pin $pin of $name is not a pin of $cell_master"
      }
      if {[dict get $pin_directions $cell_master $pin] eq "output"} {
        lappend outputs($name) $net
        set driver($net) $name
      } else {
        lappend inputs($name) $net
        lappend loads($net) $name
      }
    }
    lappend order $name
  }

  # Unit by name, or the clock tree for a cell of the clock network
  set seeds {}
  foreach name $order {
    set found {}
    dict for {each patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend found $each
          break
        }
      }
    }
    if {[llength $found] > 1} {
      fail "$level cell $name falls in the units [join $found { and }]"
    }
    if {[info exists clock_cell($prefix$name)]} {
      set unit_of($level,$name) clock_tree
      lappend seeds $name
    } elseif {[llength $found] == 1} {
      set unit_of($level,$name) [lindex $found 0]
      lappend seeds $name
    } elseif {[dict exists $::sequential_masters $master_of($level,$name)]} {
      fail "$level register $name falls in no unit"
    }
  }

  # Backwards from every named cell, then forwards for what is left
  foreach {nets next_cells} {inputs driver outputs loads} {
    set frontier $seeds
    while {[llength $frontier]} {
      set reached {}
      foreach name $frontier {
        foreach net [set ${nets}($name)] {
          if {![info exists ${next_cells}($net)]} continue
          foreach other [set ${next_cells}($net)] {
            if {[info exists unit_of($level,$other)]} continue
            set unit_of($level,$other) $unit_of($level,$name)
            lappend reached $other
          }
        }
      }
      lappend seeds {*}$reached
      set frontier $reached
    }
  }

  # Links from tile or macro pins
  set seeds {}
  foreach name $order {
    if {[info exists unit_of($level,$name)]} continue
    foreach net $inputs($name) {
      if {![info exists driver($net)] && ![info exists ports([regsub {\[[0-9]+\]$} $net ""])]} {
        set unit_of($level,$name) tile_links
        lappend seeds $name
        break
      }
    }
  }
  set frontier $seeds
  while {[llength $frontier]} {
    set reached {}
    foreach name $frontier {
      foreach net $outputs($name) {
        if {![info exists loads($net)]} continue
        foreach other $loads($net) {
          if {[info exists unit_of($level,$other)]} continue
          set unit_of($level,$other) tile_links
          lappend reached $other
        }
      }
    }
    set frontier $reached
  }

  set left {}
  foreach name $order {
    if {[info exists unit_of($level,$name)]} continue
    if {[llength $inputs($name)] == 0} {
      set unit_of($level,$name) tie_cells
    } else {
      lappend left $name
    }
  }
  if {[llength $left]} {
    fail "[llength $left] $level cells reach no named cell, such as [lrange $left 0 4]"
  }

  # Units of the registers that each clock cell drives, with trunk for any other load
  foreach name $order {
    if {$unit_of($level,$name) ne "clock_tree"} continue
    set sinks {}
    foreach net $outputs($name) {
      if {![info exists loads($net)]} continue
      foreach other $loads($net) {
        if {$unit_of($level,$other) ne "clock_tree" && [dict exists $::sequential_masters $master_of($level,$other)]} {
          lappend sinks $unit_of($level,$other)
        } else {
          lappend sinks trunk
        }
      }
    }
    set clock_sinks($level,$name) [expr {[llength $sinks] ? $sinks : "trunk"}]
  }
}

attribute top $::env(POWER_TOP_NETLIST) "" $top_units
attribute tile $::env(POWER_TILE_NETLIST) $sample_tile/ $tile_units

# full name to level, tile and name within the level
proc locate {full_name} {
  set parts [split $full_name /]
  switch [llength $parts] {
    1 { return [list top "" $full_name] }
    2 { return [list tile [lindex $parts 0] [lindex $parts 1]] }
  }
  fail "cell $full_name is nested deeper than a tile"
}

# key of a cell's unit in the sums
proc unit_key {cell} {
  lassign [locate $cell] level tile name
  set unit_name $::unit_of($level,$name)
  if {$level eq "top"} {
    return "top,$unit_name"
  }
  return "tile,$tile,$unit_name"
}

# CLOCK PINS
# Registers are the sequential cells outside the clock network, and the clock gates are the sequential
# cells inside it.
set register_clock_pins {}
set register_outputs {}
set gate_outputs {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name == CLK" *] {
  set cell [string range [get_full_name $pin] 0 end-4]
  lassign [locate $cell] level tile name
  if {![dict exists $sequential_masters $master_of($level,$name)]} continue
  if {[info exists clock_cell($cell)]} {
    lappend gate_outputs [get_pins $cell/GCLK]
    incr clock_gates([unit_key $cell])
  } else {
    lappend register_clock_pins $pin
    lappend register_outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    incr flops([unit_key $cell])
  }
}

# ACTIVITY AND POWER BY CELL
set leaves [get_cells -hierarchical -filter "is_hierarchical == false" *]
set reports $::env(POWER_REPORTS)
file mkdir $reports
set number {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
set groups {register_internal register_switching clock combinational leakage}

foreach window {idle load} {
  set activity_file $::env(POWER_[string toupper $window]_ACTIVITY)
  if {![file readable $activity_file]} {
    fail "the $window activity $activity_file cannot be read"
  }
  set annotated ""
  if {[catch {with_output_to_variable annotated {read_saif -scope targets_tb/bench/dut $activity_file}} message]} {
    fail "the $window activity $activity_file is not read: [lindex [split [string trim "$annotated $message"] "\n"] 0]"
  }
  if {![regexp {Annotated ([0-9]+) pin activities} $annotated -> pins] || $pins == 0} {
    fail "the $window activity $activity_file annotates no pin"
  }
  set annotated_pins($window) $pins

  # Groups as the targets check reads them
  with_output_to_variable report {report_power -digits 6}
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+($number)\\s+($number)\\s+($number)\\s+($number)" $report -> \
        internal switching leakage total]} {
      fail "no $group line in the $window power report"
    }
    set tool($window,$group) [list $internal $switching $leakage $total]
  }

  # Cell by cell
  set report_file $reports/$window.txt
  report_power -instances $leaves -digits 6 > $report_file
  set channel [open $report_file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach group $groups {
    set sum($window,$group) 0.0
  }
  set cells 0
  foreach line $lines {
    if {[regexp {^\s*$|^\s*Internal\s+Switching\s+Leakage\s+Total\s*$|^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$|^-+$} $line]} continue
    if {![regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+(\\S+)\\s*$" $line -> \
        internal switching leakage total cell]} {
      fail "unparsed line in the $window cell report: $line"
    }
    incr cells
    set cell [string map {\\ ""} $cell]
    lassign [locate $cell] level tile name
    if {![info exists master_of($level,$name)]} {
      fail "cell $cell is not in the netlists"
    }
    if {[dict exists $macro_masters $master_of($level,$name)]} {
      set macro_watts($window,$cell) $total
      continue
    }
    if {![info exists unit_of($level,$name)]} {
      fail "cell $cell falls in no unit"
    }
    if {[info exists clock_cell($cell)]} {
      set shares [list clock [expr {$internal + $switching}]]
      set scope [expr {$level eq "top" ? "top" : $tile}]
      set sinks $clock_sinks($level,$name)
      foreach sink $sinks {
        if {![info exists clocking($window,$scope,$sink)]} {
          set clocking($window,$scope,$sink) 0.0
        }
        set clocking($window,$scope,$sink) [expr {$clocking($window,$scope,$sink) + ($internal + $switching) / [llength $sinks]}]
      }
    } elseif {[dict exists $sequential_masters $master_of($level,$name)]} {
      set shares [list register_internal $internal register_switching $switching]
    } else {
      set shares [list combinational [expr {$internal + $switching}]]
    }
    lappend shares leakage $leakage
    set key [unit_key $cell]
    foreach {group watts} $shares {
      set sum($window,$group) [expr {$sum($window,$group) + $watts}]
      if {![info exists power($window,$key,$group)]} {
        set power($window,$key,$group) 0.0
      }
      set power($window,$key,$group) [expr {$power($window,$key,$group) + $watts}]
    }
  }
  if {$cells != [llength $leaves]} {
    fail "the $window cell report has $cells cells, the design [llength $leaves]"
  }

  # Clock edges
  # A register is clocked in a window when its clock pin switches, and changes when an output does.
  # Ungated clock pins take the clock's own activity, gated ones that of the file.
  foreach pin $register_clock_pins outputs $register_outputs {
    set key [unit_key [string range [get_full_name $pin] 0 end-4]]
    incr clocked($window,$key) 0
    incr changed($window,$key) 0
    if {[lindex [get_property $pin activity] 0] > 0.0} {
      incr clocked($window,$key)
    }
    foreach output $outputs {
      if {[lindex [get_property $output activity] 0] > 0.0} {
        incr changed($window,$key)
        break
      }
    }
  }
  foreach pin $gate_outputs {
    set key [unit_key [string range [get_full_name $pin] 0 end-5]]
    incr passing($window,$key) 0
    if {[lindex [get_property $pin activity] 0] > 0.0} {
      incr passing($window,$key)
    }
  }
  puts "$window window: $annotated_pins($window) pins annotated, $cells cells reported"
}

# SUMS AGAINST THE REPORT
# The groups, added up cell by cell, must give the report's own groups, and their total the figure of
# the targets check.
set figures {}
if {![file readable $::env(POWER_FIGURES)]} {
  fail "the figures of the targets check $::env(POWER_FIGURES) cannot be read"
}
set channel [open $::env(POWER_FIGURES)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $channel

proc milliwatts {watts} {
  expr {1000.0 * $watts}
}

foreach window {idle load} {
  lassign $tool($window,Sequential) sequential_internal sequential_switching sequential_leakage
  lassign $tool($window,Combinational) combinational_internal combinational_switching combinational_leakage
  lassign $tool($window,Clock) clock_internal clock_switching clock_leakage
  set reported [dict create \
    register_internal $sequential_internal \
    register_switching $sequential_switching \
    clock [expr {$clock_internal + $clock_switching}] \
    combinational [expr {$combinational_internal + $combinational_switching}] \
    leakage [expr {$sequential_leakage + $combinational_leakage + $clock_leakage}]]
  set window_total($window) 0.0
  foreach group $groups {
    set difference [milliwatts [expr {$sum($window,$group) - [dict get $reported $group]}]]
    if {abs($difference) > 0.005} {
      fail [format "the cells give %.4f mW of %s at %s, the report %.4f mW" [milliwatts $sum($window,$group)] \
        $group $window [milliwatts [dict get $reported $group]]]
    }
    set window_total($window) [expr {$window_total($window) + $sum($window,$group)}]
  }
  lassign $tool($window,Total) - - - all_cells
  lassign $tool($window,Macro) - - - macros
  set difference [milliwatts [expr {$window_total($window) - ($all_cells - $macros)}]]
  if {abs($difference) > 0.005} {
    fail [format "the groups add up to %.4f mW at %s, the report %.4f mW" [milliwatts $window_total($window)] $window \
      [milliwatts [expr {$all_cells - $macros}]]]
  }
  if {![dict exists $figures power_${window}_cells_mw]} {
    fail "no power_${window}_cells_mw in $::env(POWER_FIGURES)"
  }
  set target_figure($window) [dict get $figures power_${window}_cells_mw]
  if {abs([milliwatts $window_total($window)] - $target_figure($window)) > 0.05} {
    fail [format "the total at %s is %.3f mW, the targets check %s mW" $window [milliwatts $window_total($window)] \
      $target_figure($window)]
  }
}

# TABLE
# Lines are numbered B1, B2 and so on in the order written, so that a record can cite them.
set labels {
  port_registers   "port registers"
  reset_registers  "reset registers"
  config_decoder   "configuration decoder"
  act_queue        "activation queue"
  broadcast        "broadcast"
  weight_loader    "weight loader"
  weight_reader    "weight reader"
  sequencer        "sequencer"
  result_collector "result collector control"
  result_buffer    "result buffer, 16 x 257"
  clock_tree       "clock tree"
  tile_links       "links between tiles"
  tie_cells        "tie cells"
  stage_registers  "stage registers"
  weight_registers "weight registers"
  lanes            "32 lanes"
  sum_tree         "sum tree"
  accumulator      "accumulator"
}
set top_rows {port_registers reset_registers config_decoder act_queue broadcast weight_loader weight_reader sequencer
  result_collector result_buffer clock_tree tile_links tie_cells}
set tile_rows {stage_registers weight_registers lanes sum_tree accumulator clock_tree}

set table [open $::env(POWER_TABLE) w]
set line_number 0
proc write {text} {
  puts $::table $text
}
proc heading {args} {
  write [format "%-36s[string repeat %14s [llength $args]]" "" {*}$args]
}
proc row {label values format} {
  incr ::line_number
  set text [format "%-5s %-30s" B$::line_number $label]
  foreach value $values {
    append text [format $format $value]
  }
  write $text
}

# $scope is top, tiles or one tile's name.
proc group_sum {window row scope group} {
  switch $scope {
    top { set pattern "$window,top,$row,$group" }
    tiles { set pattern "$window,tile,*,$group" }
    default { set pattern "$window,tile,$scope,$row,$group" }
  }
  set watts 0.0
  foreach key [array names ::power $pattern] {
    set watts [expr {$watts + $::power($key)}]
  }
  milliwatts $watts
}
proc unit_row {window row scope label} {
  set values {}
  set unit_total 0.0
  foreach group $::groups {
    set value [group_sum $window $row $scope $group]
    lappend values $value
    set unit_total [expr {$unit_total + $value}]
  }
  row $label [lappend values $unit_total] %14.3f
  return $unit_total
}
set unit_heading {registers "reg outputs" clock combinational leakage total}

write "Standard-cell power at SS in mW, from the routed netlists and parasitics of both levels, SRAM macros"
write "left out. Registers: their internal power. Reg outputs: switching of the nets they drive. Clock:"
write "internal and switching power of the clock network's cells. Combinational: internal and switching."
write "Idle activity: $::env(POWER_IDLE_ACTIVITY), $annotated_pins(idle) pins."
write "Load activity: $::env(POWER_LOAD_ACTIVITY), $annotated_pins(load) pins."
write ""
write "BY GROUP"
heading idle load
set group_labels {
  register_internal  "register internal"
  register_switching "register output switching"
  clock              "clock network"
  combinational      "combinational"
  leakage            "leakage, all cells"
}
foreach {group label} $group_labels {
  row $label [list [milliwatts $sum(idle,$group)] [milliwatts $sum(load,$group)]] %14.3f
}
row "total" [list [milliwatts $window_total(idle)] [milliwatts $window_total(load)]] %14.3f
row "targets check" [list $target_figure(idle) $target_figure(load)] %14.2f
row "idle share of full load, %" [list [expr {100.0 * $window_total(idle) / $window_total(load)}]] %14.1f
row "leakage share of total, %" [list [expr {100.0 * $sum(idle,leakage) / $window_total(idle)}] \
  [expr {100.0 * $sum(load,leakage) / $window_total(load)}]] %14.1f
set macro_total {}
foreach window {idle load} {
  set watts 0.0
  foreach key [array names macro_watts $window,*] {
    set watts [expr {$watts + $macro_watts($key)}]
  }
  lappend macro_total [milliwatts $watts]
}
row "SRAM macros, left out" $macro_total %14.3f

# The unit lines must add up to the total, which shows that no cell was left out of them.
foreach window {idle load} {
  write ""
  write "BY UNIT, [string toupper $window]"
  heading {*}$unit_heading
  set rows_total 0.0
  foreach unit_name $top_rows {
    set rows_total [expr {$rows_total + [unit_row $window $unit_name top [dict get $labels $unit_name]]}]
  }
  set rows_total [expr {$rows_total + [unit_row $window "" tiles "16 tiles"]}]
  if {abs($rows_total - [milliwatts $window_total($window)]) > 1e-6} {
    fail [format "the unit lines add up to %.4f mW at %s, the total is %.4f mW" $rows_total $window \
      [milliwatts $window_total($window)]]
  }
  set values {}
  foreach group $groups {
    lappend values [milliwatts $sum($window,$group)]
  }
  row "total" [lappend values [milliwatts $window_total($window)]] %14.3f
}

# ONE TILE
foreach window {idle load} {
  write ""
  write "TILE $sample_tile BY UNIT, [string toupper $window]"
  heading {*}$unit_heading
  foreach unit_name $tile_rows {
    unit_row $window $unit_name $sample_tile [dict get $labels $unit_name]
  }
}

write ""
write "TILE TOTALS OVER THE 16 TILES"
heading idle load
foreach window {idle load} {
  set tile_totals {}
  foreach tile $tiles {
    set watts 0.0
    foreach key [array names power $window,tile,$tile,*] {
      set watts [expr {$watts + $power($key)}]
    }
    lappend tile_totals [list $tile [milliwatts $watts]]
  }
  set tile_totals [lsort -real -index 1 $tile_totals]
  lassign [lindex $tile_totals 0] lowest($window) low($window)
  lassign [lindex $tile_totals end] highest($window) high($window)
  set tile_sum 0.0
  foreach pair $tile_totals {
    set tile_sum [expr {$tile_sum + [lindex $pair 1]}]
  }
  set mean($window) [expr {$tile_sum / [llength $tile_totals]}]
}
row "lowest ($lowest(idle), $lowest(load))" [list $low(idle) $low(load)] %14.3f
row "highest ($highest(idle), $highest(load))" [list $high(idle) $high(load)] %14.3f
row "mean" [list $mean(idle) $mean(load)] %14.3f

# CLOCK NETWORK BY SINKS
# Each clock cell's internal and switching power is shared out over the loads of its nets, one share a
# pin. Shares at registers go to the registers' unit, the rest to the trunk, which holds the upper
# levels of the tree, the clock gates and the SRAM clock buffers.
write ""
write "CLOCK NETWORK BY THE REGISTERS IT CLOCKS"
heading idle load
foreach {scope rows} [list top [concat $top_rows trunk] $sample_tile [concat $tile_rows trunk]] {
  set clock_sum {idle 0.0 load 0.0}
  foreach unit_name $rows {
    if {![info exists clocking(load,$scope,$unit_name)]} continue
    set values {}
    foreach window {idle load} {
      set value 0.0
      if {[info exists clocking($window,$scope,$unit_name)]} {
        set value [milliwatts $clocking($window,$scope,$unit_name)]
      }
      lappend values $value
      dict set clock_sum $window [expr {[dict get $clock_sum $window] + $value}]
    }
    set label [expr {$unit_name eq "trunk" ? "trunk" : [dict get $labels $unit_name]}]
    row "[expr {$scope eq "top" ? "top" : $scope}], $label" $values %14.3f
  }
  foreach window {idle load} {
    set tree [group_sum $window clock_tree $scope clock]
    if {abs([dict get $clock_sum $window] - $tree) > 1e-6} {
      fail [format "the clock shares of %s add up to %.4f mW at %s, its clock tree %.4f mW" $scope \
        [dict get $clock_sum $window] $window $tree]
    }
  }
}

# CLOCK EDGES
# $window is empty for the counts that hold in both windows.
proc edge_count {array_name window row scope} {
  upvar #0 $array_name counts
  set pattern [expr {$window eq "" ? "" : "$window,"}]
  if {$scope eq "top"} {
    append pattern "top,$row"
  } else {
    append pattern "tile,*,$row"
  }
  set count 0
  foreach key [array names counts $pattern] {
    incr count $counts($key)
  }
  return $count
}

write ""
write "REGISTERS THAT TAKE CLOCK EDGES AND THAT CHANGE, TILE UNITS OVER THE 16 TILES"
heading registers "idle clocked" "idle changed" "load clocked" "load changed"
foreach {scope rows} [list top $top_rows tiles $tile_rows] {
  foreach unit_name $rows {
    set registers [edge_count flops "" $unit_name $scope]
    if {$registers == 0} continue
    set values [list $registers]
    foreach window {idle load} {
      lappend values [edge_count clocked $window $unit_name $scope] [edge_count changed $window $unit_name $scope]
    }
    set label [dict get $labels $unit_name]
    if {$scope eq "tiles"} {
      set label "tiles, $label"
    }
    row $label $values %14d
  }
}

write ""
write "CLOCK GATES PASSING EDGES"
heading gates idle load
foreach {scope label} {top "top, tile clock gates" tiles "tiles, own clock gates"} {
  set gates [edge_count clock_gates "" clock_tree $scope]
  row $label [list $gates [edge_count passing idle clock_tree $scope] [edge_count passing load clock_tree $scope]] %14d
}
close $table

set channel [open $::env(POWER_TABLE)]
puts [read -nonewline $channel]
close $channel
puts [format "POWER BREAKDOWN PASS: idle %.3f mW and full load %.3f mW, the targets check %s and %s mW" \
  [milliwatts $window_total(idle)] [milliwatts $window_total(load)] $target_figure(idle) $target_figure(load)]
