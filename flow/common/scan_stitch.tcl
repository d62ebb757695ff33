source flow/common/setup.tcl
read_db $build/global_place.odb
read_sdc constraints/${level}_flow.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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
# Chain k takes the k-th quarter of the flops by height, so lengths differ by one at most. Inside it the
# flops are cut into an odd number of strips about 3 um tall and snake east, west, east, so that every
# chain starts at its scan_in on the west edge and ends at its scan_out on the east edge.
# SDFH has only QN, so each flop inverts what it passes on: after n shifts a chain of n flops gives its
# input inverted when n is odd.
set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set span [expr {double([lindex $members end 2] - [lindex $members 0 2]) / $units}]
  set strips [expr {max(1, 2 * int($span / 6.0) + 1)}]
  set size [llength $members]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $members [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $part]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $part]
    }
  }

  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $size"
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $link
    set link [[$inst findITerm QN] getNet]
    puts $chain_file [$inst getName]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $link
}
close $chain_file

# CONSTANT DRIVERS
# The RTL ties the scan outputs low. Tie cells and buffers that now drive nothing are removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
puts "scan stitch: $count flops in $scan_chains chains, $removed constant drivers removed"

write_db $build/scan_stitch.odb
write_def $build/scan_stitch.def
