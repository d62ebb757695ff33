set corners {SS FF}
source flow/common/setup.tcl
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
hook place
hook coupling

# EDITS
# A level's ECO edits stand in flow/LEVEL/eco.tcl and return the names of the nets whose pins they
# changed. Without that file the routed database passes through unchanged.
set edits flow/$level/eco.tcl
if {[file exists $edits]} {
  global_route -start_incremental
  set touched [source $edits]
  detailed_placement
  check_placement
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file mkdir $build/reports
  detailed_route -output_drc $build/reports/eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  puts "eco: [llength $touched] nets rerouted"
} else {
  puts "eco: no edits for $level"
}

write_db $build/eco.odb
