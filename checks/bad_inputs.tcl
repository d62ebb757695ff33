source flow/common/setup.tcl
set bad $build/bad
file mkdir $bad

if {$::env(BAD_STAGE) eq "floorplan"} {
  # UTILIZATION
  # Every tenth cell goes, so utilization falls some six points below the target.
  read_db $build/floorplan.odb
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [incr count] % 10 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  write_db $bad/floorplan.odb
  exit
}

read_db $build/scan_stitch.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PINS
# act_data[0] moves to the south edge and res_out[5] one micron up.
set pin [lindex [[$block findBTerm "act_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x_min [$box xMin]
set x_max [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x_min 0 $x_max $height
set pin [lindex [[$block findBTerm "res_out\[5\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $units}] [$box xMax] [expr {[$box yMax] + $units}]
odb::dbBox_destroy $box

# SCAN AND SUPPLY
# One flop leaves its chain, and another loses its supply.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set flop $inst
  }
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$flop findITerm QN] getNet]
[$flop findITerm VDD] disconnect

# MACRO
# An SRAM lands half outside the core, turned and unfixed.
read_lef [dict get $macro_lefs fakeram_256x64]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x64] bad_sram]
$sram setOrient R90
$sram setLocation [expr {[[$block getCoreArea] xMax] - 5 * $units}] [[$block getCoreArea] yMin]
$sram setPlacementStatus PLACED

# LAYERS
$block setMaxRoutingLayer 7
write_db $bad/placed.odb

# CONSTRAINTS
# The output delays go, and a false path names a port that does not exist.
set good [open constraints/${level}_func.sdc]
set text [regsub -all -line {^set_output_delay.*$} [read $good] {}]
close $good
set sdc [open $bad/func.sdc w]
puts $sdc $text
puts $sdc "set_false_path -to \[get_ports no_such_port\]"
close $sdc
