source flow/galloon_mxu/setup.tcl
read_db $build/detail_place.odb
read_sdc constraints/${level}_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
hook place
hook coupling
hook ports

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# around them, so their clock pins leave the clock net for the build and join the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held apart"

# CLOCK TREE
# Tree wires are priced as M5, where the upper levels run, instead of the platform's clock value of
# about two and a half times the resistance.
set_wire_rc -clock -layer M5
set tree_options {}
hook clock_tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net that feeds the leaf
# buffer of the register nearest to the pin, one of its own capture or address registers. The SRAM then
# sits at the same depth of the tree as those registers. Hung on the leaf nets themselves, three SRAMs
# shared one leaf with 47 registers, whose clock slew reached 99 ps at TT.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# Registers behind a bank's clock gate are passed over, since their clock stops between loads.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  error "the clock net [$net getName] has no root within 32 levels"
}
set flop_clocks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {[gated [$pin getNet]]} continue
  lappend flop_clocks [list [$pin getNet] {*}[centre [$pin getBBox]]]
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set sram_index 0
foreach pin $sram_clocks {
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  foreach flop $flop_clocks {
    lassign $flop net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  if {$leaf_driver eq "" || [[$leaf_driver getMaster] getName] ne $clock_buffer} {
    error "the leaf net [$best getName] nearest to [[$pin getInst] getName] has no $clock_buffer driver"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s on its own buffer from %s, beside the register %.1f um away" \
    [[$pin getInst] getName] [$feed getName] [expr {$best_distance / 1000.0}]]
  incr sram_index
}
detailed_placement
estimate_parasitics -placement
source flow/common/report_timing.tcl
source flow/galloon_mxu/report_clock.tcl
report_stage_timing cts_tree

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree is built, so the constraints are
# read again before any repair. They are read on estimated wires, because the register that stands
# for the mean arrival is picked as they are read.
read_constraints
report_tile_clocks cts_tree

# PORT REGISTER CLOCKS
# Sign-off holds the clock of every port register within 5% of the period (41.7 ps) of the mean
# arrival at the registers. The tree left the rst_n port register 50.8 ps before the mean at SS (the
# run of make signoff at commit ee2c860), since it sits beside the clock pin. A port register that
# arrives more than 25 ps before the mean gets clock buffers in front of its clock pin, one at a time,
# until it is within that figure.
set port_inputs [get_ports {act_* wgt_* res_tready rst_n scan_in*}]
set port_registers {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_registers [get_cells -of_objects [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_registers [get_cells -of_objects $pin]
  }
}
set port_registers [lsort -unique [lmap cell $port_registers {
  set master [get_property $cell ref_name]
  if {![string match SDFH* $master] && ![string match DFF* $master]} continue
  get_full_name $cell
}]]

proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set port_skew_limit 25.0
set delayed 0
for {set round 0} {1} {incr round} {
  set mean [register_mean]
  set early {}
  foreach name $port_registers {
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} $name]/CLK] arrival_max_rise]
    if {$arrival < $mean - $port_skew_limit} {
      lappend early $name
      puts [format "port register clocks: %s at %.1f ps, %.1f ps before the mean of %.1f ps" $name $arrival \
        [expr {$mean - $arrival}] $mean]
    }
  }
  if {![llength $early]} break
  if {$round == 4} {
    error "port register clocks: [llength $early] port registers still arrive more than $port_skew_limit ps before the mean"
  }
  foreach name $early {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "port register clocks: no instance $name"
    }
    set pin [$inst findITerm CLK]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master port_clock_buffer_$delayed]
    set net [odb::dbNet_create $block port_clock_$delayed]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr delayed
  }
  detailed_placement
  estimate_parasitics -placement
  read_constraints
}
puts "port register clocks: [llength $port_registers] port registers, $delayed clock buffers added"

# REPAIR
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
read_constraints
report_stage_timing cts
report_tile_clocks cts

write_db $build/cts.odb
