source flow/common/setup.tcl
read_db $build/floorplan.odb
read_sdc constraints/${level}_flow.sdc

# SCAN FLOPS
# Every DFFHQN is rebuilt as its SDFH twin under the same name, with D, CLK and QN on the same nets.
# The masters differ in pin count, so the instance is replaced rather than swapped. SE goes to scan_en,
# and SI reads the flop's own QN until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "scan_hold_$swapped"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan swap: $swapped flops"

write_db $build/scan_swap.odb
