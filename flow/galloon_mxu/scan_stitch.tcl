source flow/common/setup.tcl
read_db $build/global_place.odb
read_sdc constraints/${level}_flow.sdc
source flow/galloon_mxu/tiles.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CHAIN ENDS
# In the netlist scan_in[4r+q] reaches chain q of the western tile of row r, and scan_out[4r+q] leaves
# chain q of the eastern tile. The top's own flops go in front of the tiles, so each chain ends at the
# western tile's scan input, whose height orders the chains.
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set row [expr {$chain / 4}]
  set position [expr {$chain % 4}]
  set tile_input [[tile [expr {4 * $row + 3}]] findITerm "scan_in\[$position\]"]
  set box [$tile_input getBBox]
  lappend ends [list $chain $tile_input [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ends [lsort -integer -index 2 $ends]

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

# CHAINS
# The flops are cut by height into as many bands as chains, and the k-th band from the south goes to
# the chain whose tile input is k-th from the south. Each band is split into two strips that run east
# along the upper one and back west along the lower one, so the chain ends beside its tile.
# SDFH has only QN, so each flop inverts what it passes on.
set chain_file [open $build/scan_chains.txt w]
set band 0
foreach end $ends {
  lassign $end chain tile_input
  set members [lrange $flops [expr {$band * $count / $scan_chains}] [expr {($band + 1) * $count / $scan_chains - 1}]]
  set middle [expr {[llength $members] / 2}]
  set order [concat [lsort -integer -index 1 [lrange $members $middle end]] \
    [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]]

  set link [$tile_input getNet]
  $tile_input disconnect
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    puts $chain_file [$inst getName]
  }
  $tile_input connect $link
  incr band
}
close $chain_file
puts "scan stitch: $count top flops in $scan_chains chains ahead of the tile chains"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
