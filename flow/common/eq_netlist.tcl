source flow/common/setup.tcl
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties the scan outputs low, so they leave the netlist before the comparison.
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}

write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $::env(NETLIST_OUT)
