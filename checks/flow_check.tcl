source flow/common/setup.tcl
set mode $::env(CHECK_MODE)
read_db $::env(CHECK_DB)
set failures {}

# QUERIES THAT MATCH NOTHING
# Each query that the constraints make is repeated pattern by pattern, and an empty answer to any
# pattern counts, even where the others match. Queries under -quiet are left alone.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [::checked_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::failures "constraint matches nothing: QUERY $pattern"
        }
      }
    }
    ::checked_QUERY {*}$args
  }]
}

# CONSTRAINTS
set constraints constraints/${level}_$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
read_sdc $constraints
with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $gaps] ne ""} {
  lappend failures "unconstrained in $mode: [string trim $gaps]"
}

# MACROS
source checks/macros.tcl
set block [ord::get_db_block]
check_macros $block

# SUPPLIES
# Every supply pin of every instance is on a supply net, and the grid reaches every rail and macro pin.
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend failures "supply net [$net getName] fails the grid check: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
puts "flow check of $level in $mode: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
