set corners {SS FF}
source flow/common/setup.tcl
read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
hook place
hook coupling
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set db [ord::get_db]
set block [ord::get_db_block]

proc leakage_watts {} {
  with_output_to_variable report {report_power -corner SS}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> watts]} {
    error "leakage: no Total line in the power report"
  }
  return $watts
}

proc threshold_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set leakage_before [leakage_watts]
puts [format "leakage: before %s, %.2f uW at SS, setup %.1f ps, hold %.1f ps" \
  [threshold_counts] [expr {$leakage_before * 1e6}] $setup_before $hold_before]

# CANDIDATES
# LVT and SLVT cells off the clock network that have an RVT twin of the same footprint. The twin
# keeps every pin shape, so the routed wires stay as they are. A cell's slack is the worst of all
# its signal pins, so that a register's own setup check counts as well as the paths it launches.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} continue
  if {[regexp {^(ICG|TAP|FILL|DECAP|TIE)} $master] || [dict exists $clock_cells [$inst getName]]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst >= $leakage_min_slack} {
    lappend candidates [list $worst $inst $master $twin]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "leakage: [llength $candidates] cells with at least $leakage_min_slack ps of slack"

# SWAPS
# The cells go over in slack order, a chunk at a time. A chunk that costs setup or hold beyond the
# allowed loss is taken back and tried again in halves, down to eight cells.
set setup_floor [expr {$setup_before - $leakage_setup_loss}]
set hold_floor [expr {$hold_before - $leakage_hold_loss}]
set swapped 0
set refused 0
proc try_chunk {chunk} {
  global db setup_floor hold_floor swapped refused
  foreach candidate $chunk {
    [lindex $candidate 1] swapMaster [lindex $candidate 3]
  }
  if {[worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor} {
    incr swapped [llength $chunk]
    return
  }
  foreach candidate $chunk {
    [lindex $candidate 1] swapMaster [$db findMaster [lindex $candidate 2]]
  }
  if {[llength $chunk] <= 8} {
    incr refused [llength $chunk]
    return
  }
  set half [expr {[llength $chunk] / 2}]
  try_chunk [lrange $chunk 0 [expr {$half - 1}]]
  try_chunk [lrange $chunk $half end]
}
for {set first 0} {$first < [llength $candidates]} {incr first 400} {
  try_chunk [lrange $candidates $first [expr {$first + 399}]]
}

set leakage_after [leakage_watts]
puts [format "leakage: after %s, %.2f uW at SS (%.1f%% less), setup %.1f ps, hold %.1f ps, %d cells to RVT, %d kept" \
  [threshold_counts] [expr {$leakage_after * 1e6}] [expr {100.0 * (1.0 - $leakage_after / $leakage_before)}] \
  [worst_slack -max] [worst_slack -min] $swapped $refused]

write_db $build/leakage.odb
