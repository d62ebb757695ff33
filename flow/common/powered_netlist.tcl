source flow/common/setup.tcl
read_db $build/final.odb

# NETLIST WITH SUPPLY PINS
# The same cells as the plain netlist of the finish stage, with VDD and VSS on every cell and block.
file mkdir $build/handoff
write_verilog -include_pwr_gnd -remove_cells [list $tap_cell {*}$filler_cells] $build/handoff/powered.v
puts "powered_netlist: $build/handoff/powered.v"
