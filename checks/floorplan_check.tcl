source flow/common/setup.tcl
source checks/macros.tcl
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

if {$stage eq "floorplan"} {
  # UTILIZATION
  # Flops count at the area of their scan twins, as the outline was sized.
  set db [ord::get_db]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
      set master [$db findMaster SDFH${drive}_ASAP7_75t_L]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set measured [expr {$cell_area / $core_area}]
  puts [format "utilization at floorplan %.1f%%, target %.1f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
  if {abs($measured - $utilization) > 0.02} {
    lappend failures [format "utilization %.1f%% is not within 2 points of %.1f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
  }
} else {
  # KEEP-OUTS
  # Standard cells stay inside the core, off hard blockages and out of every macro's halo.
  set keep_outs {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend keep_outs [list blockage [$blockage getBBox]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getHalo] ne "NULL"} {
      set box [$inst getBBox]
      set halo [$inst getHalo]
      lappend keep_outs [list "halo of [$inst getName]" [odb::Rect \
        [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]]
    }
  }
  set outside 0
  set intruding 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
    foreach keep_out $keep_outs {
      set area [lindex $keep_out 1]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        incr intruding
        if {$intruding <= 5} {
          lappend failures "[$inst getName] lies in the [lindex $keep_out 0]"
        }
      }
    }
  }
  if {$outside} {
    lappend failures "$outside cells lie outside the core"
  }

  # MACROS
  check_macros $block

  # PIN SIDES
  set heights {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
      lappend failures "port $name has no pin"
      continue
    }
    set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$term getSigType] in {POWER GROUND}} {
      if {$layer ne $supply_pin_layer} {
        lappend failures "supply pin $name is on $layer, not $supply_pin_layer"
      }
      continue
    }
    set sides {}
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    set wanted {}
    dict for {side patterns} $pin_sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set wanted $side }
      }
    }
    if {$wanted eq ""} {
      lappend failures "port $name has no side in the settings"
    } elseif {$sides ne $wanted} {
      lappend failures "port $name is on [expr {$sides eq {} ? {no edge} : $sides}], not $wanted"
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict set heights $bus $bit [expr {[$box yMin] + [$box yMax]}]
    }
  }
  foreach pair $matched_heights {
    lassign $pair west east
    dict for {bit height} [dict get $heights $west] {
      if {![dict exists $heights $east $bit] || [dict get $heights $east $bit] != $height} {
        lappend failures "${west}\[$bit\] and ${east}\[$bit\] are not at the same height"
      }
    }
  }

  # SCAN CHAINS
  # A chain runs from scan_in[k] to scan_out[k] through SI pins, with buffers and inverters allowed
  # between flops. Every scan flop lies on exactly one chain, and lengths differ by one at most.
  proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} { lappend sinks [list port [$term getName]] }
      }
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
          lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    return $sinks
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  set on_chain {}
  set lengths {}
  set chain 0
  while {[set start [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$start getNet]
    set length 0
    set ended ""
    while {$net ne "NULL" && $ended eq ""} {
      set sinks [scan_sinks $net]
      set flops [lmap sink $sinks { expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]} }]
      set ports [lmap sink $sinks { expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [continue]} }]
      if {[llength $flops] == 1 && [llength $ports] == 0} {
        set flop [lindex $flops 0]
        if {[dict exists $on_chain [$flop getName]]} {
          set ended "a loop at [$flop getName]"
          break
        }
        dict set on_chain [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
        set ended [lindex $ports 0]
      } elseif {[llength $sinks] == 0} {
        set ended "a net that reaches no scan input"
      } else {
        set ended "a fork into [llength $flops] flops and [llength $ports] ports"
      }
    }
    if {$ended ne "scan_out\[$chain\]"} {
      lappend failures "chain $chain from scan_in\[$chain\] ends at [expr {$ended eq {} ? {an open net} : $ended}] after $length flops"
    }
    lappend lengths $length
    incr chain
  }
  puts "scan chains: $chain, lengths $lengths, $scan_flops scan flops"
  if {$chain != $scan_chains} {
    lappend failures "$chain chains, not $scan_chains"
  }
  if {[dict size $on_chain] != $scan_flops} {
    lappend failures "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend failures "chain lengths $lengths are not balanced"
  }
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
  }
  if {$plain_flops} {
    lappend failures "$plain_flops flops have no scan twin"
  }

  # ROUTING LAYERS
  # The flow's layers, the database's and the sign-off limit agree, and no pin lies above them.
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  if {[$block getMaxRoutingLayer] != $top_level || [$block getMinRoutingLayer] != [[$tech findLayer $min_routing_layer] getRoutingLevel]} {
    lappend failures "the database routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not $min_routing_layer to $max_routing_layer"
  }
  set limits [open signoff/$level.limits.toml]
  set top_layer ""
  regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} [read $limits] -> top_layer
  close $limits
  if {$top_layer ne $max_routing_layer} {
    lappend failures "the limits route up to '$top_layer', the flow up to $max_routing_layer"
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend failures "pin [$term getName] is on [[$box getTechLayer] getName], above $max_routing_layer"
        }
      }
    }
  }
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
puts "floorplan check of $level at $stage: [llength $failures] failures"
exit [expr {[llength $failures] > 0}]
