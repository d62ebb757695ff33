set step $::env(TARGET_STEP)
set figures_file $::env(TARGET_FIGURES)

proc figure {name value} {
  puts "FIGURE $name $value"
  puts $::figures "$name $value"
}

# LAYOUT
# SLVT share, utilization and sink counts of one level, from its database.
if {$step eq "layout"} {
  source flow/common/setup.tcl
  read_db $::env(TARGET_DB)
  set block [ord::get_db_block]
  set figures [open $figures_file w]

  # CELLS AND AREA
  # Fillers, decaps and taps are left out of both counts. Macros and tiles take their area off the core.
  set cells 0
  set slvt 0
  set cell_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + double([$box dx]) * [$box dy]}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set free_area [expr {double([$core dx]) * [$core dy] - $block_area}]
  figure ${level}_cells $cells
  figure ${level}_slvt_cells $slvt
  figure ${level}_utilization_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]
  figure ${level}_cell_area_um2 [format %.1f [expr {$cell_area / 1e6}]]
  figure ${level}_place_density_pct [format %.1f [expr {100.0 * $place_density}]]

  # SINKS
  # A register's sinks are the first loads that are not buffers or inverters, followed through any
  # number of them. A pin of a macro or a tile and a port each count as one sink.
  proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set output [$inst getFirstOutput]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr count [sinks [$output getNet]]
      } else {
        incr count
      }
    }
    return $count
  }

  # Broadcast and stage-enable registers by level. The top's are the activation broadcast (root, mid
  # and row registers), the weight buses' half-array and row registers, the row reset registers and
  # the tile clock enables. The tile's are its stage valid and last registers, the accumulator's write,
  # copy and shift strobes, and the copies of token, first and format that the RTL makes for the limit.
  if {$level eq "galloon_mxu"} {
    set groups {
      activation_broadcast {u_broadcast.*}
      weight_buses {u_weight_reader.north* u_weight_reader.south* u_weight_reader.half_* u_weight_reader.row_*}
      row_resets {reset_row*}
      tile_clock_enables {u_sequencer.tile_enable*}
    }
  } else {
    set groups {
      stage_valid {valid_* last_* u_accumulator.valid_* u_accumulator.last_*}
      accumulator_strobes {u_accumulator.write_token_15* u_accumulator.copy_select_15* u_accumulator.shift_16*}
      control_copies {token_* first_* wswap_5* format_copy_5* u_weights.next_format_copy* u_accumulator.read_token_11* u_accumulator.read_first_11*}
    }
  }
  set group_worst {}
  set worst_sinks 0
  set worst_other 0
  set worst_other_name ""
  set counted 0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set name [$inst getName]
    set count [sinks [$output getNet]]
    set group ""
    dict for {each patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set group $each }
      }
    }
    if {$group eq ""} {
      if {$count > $worst_other} {
        set worst_other $count
        set worst_other_name $name
      }
      continue
    }
    incr counted
    if {![dict exists $group_worst $group] || $count > [lindex [dict get $group_worst $group] 0]} {
      dict set group_worst $group [list $count $name]
    }
    set worst_sinks [expr {max($worst_sinks, $count)}]
  }
  dict for {group worst} $group_worst {
    lassign $worst count name
    figure ${level}_sinks_$group $count
    puts "worst $group register: $name"
  }
  foreach group [dict keys $groups] {
    if {![dict exists $group_worst $group]} {
      puts "FAIL no register of group $group found"
      close $figures
      exit 1
    }
  }
  figure ${level}_sink_registers $counted
  figure ${level}_sinks_max $worst_sinks
  puts "not judged: the most sinks of any other register is $worst_other ($worst_other_name)"
  close $figures
  exit
}

# POWER
# Standard-cell power of the whole unit at SS, on the tile and top netlists with their parasitics,
# once with the activity of the idle window and once with that of the full load window. The SRAMs are
# left out.
if {$step eq "power"} {
  source flow/common/kit.tcl
  set_thread_count $::env(THREADS)
  foreach lib [dict get $corner_libs SS] {
    read_liberty $lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [dict get $macro_libs $macro]
  }
  read_verilog $::env(TARGET_TILE_NETLIST)
  read_verilog $::env(TARGET_TOP_NETLIST)
  if {![link_design galloon_mxu -no_black_boxes]} {
    puts "FAIL the netlists do not link"
    exit 1
  }
  read_spef $::env(TARGET_TOP_SPEF)
  foreach instance [get_cells -filter "ref_name == mxu_tile" *] {
    read_spef -path [get_full_name $instance] $::env(TARGET_TILE_SPEF)
  }
  read_sdc constraints/galloon_mxu_func.sdc
  if {$::env(TARGET_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  set figures [open $figures_file w]
  foreach window {idle load} {
    # Each file names every net of the design, so the second replaces all that the first gave.
    with_output_to_variable annotated {read_saif -scope targets_tb/bench/dut $::env(TARGET_[string toupper $window]_ACTIVITY)}
    if {![regexp {Annotated ([0-9]+) pin activities} $annotated -> pins] || $pins == 0} {
      puts "FAIL the $window activity annotates no pin"
      close $figures
      exit 1
    }
    with_output_to_variable report {report_power -digits 4}
    puts $report
    foreach group {Clock Macro Total} {
      if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)] || ![string is double $watts($group)]} {
        puts "FAIL no $group line in the $window power report"
        close $figures
        exit 1
      }
    }
    figure power_${window}_pins $pins
    figure power_${window}_cells_mw [format %.2f [expr {1000.0 * ($watts(Total) - $watts(Macro))}]]
    figure power_${window}_clock_mw [format %.2f [expr {1000.0 * $watts(Clock)}]]
  }
  close $figures
  exit
}

# JUDGEMENT
# Every figure is read back from the files of the steps above and held to its limit. The unit's SLVT
# share counts the top's own cells and sixteen tiles.
if {$step eq "judge"} {
  set values {}
  foreach file [split $::env(TARGET_INPUTS)] {
    set input [open $file]
    foreach line [split [read $input] "\n"] {
      if {$line eq ""} continue
      if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
        puts "FAIL unparsed line in $file: $line"
        exit 1
      }
      dict set values {*}$line
    }
    close $input
  }
  foreach name {mxu_tile_cells mxu_tile_slvt_cells galloon_mxu_cells galloon_mxu_slvt_cells power_idle_cells_mw
      power_load_cells_mw mxu_tile_sinks_max galloon_mxu_sinks_max mxu_tile_utilization_pct galloon_mxu_utilization_pct
      galloon_mxu_cell_area_um2} {
    if {![dict exists $values $name]} {
      puts "FAIL figure $name is missing"
      exit 1
    }
  }
  proc value {name} { dict get $::values $name }

  set results {}
  proc judge {name measured limit} {
    set verdict [expr {$measured <= $limit ? "PASS" : "FAIL"}]
    puts "FIGURE $name $measured"
    lappend ::results [format "%s %s %s, limit %s" $verdict $name $measured $limit]
  }

  # LIMITS
  # TARGET_SPOIL sets every limit just below its figure, to show that each comparison can fail.
  set idle_ratio [format %.1f [expr {100.0 * [value power_idle_cells_mw] / [value power_load_cells_mw]}]]
  set tile_slvt [format %.1f [expr {100.0 * [value mxu_tile_slvt_cells] / [value mxu_tile_cells]}]]
  set top_slvt [format %.1f [expr {100.0 * [value galloon_mxu_slvt_cells] / [value galloon_mxu_cells]}]]
  set unit_slvt [format %.1f [expr {100.0 * ([value galloon_mxu_slvt_cells] + 16 * [value mxu_tile_slvt_cells]) \
    / ([value galloon_mxu_cells] + 16 * [value mxu_tile_cells])}]]
  # Release 1.1 adds goals of its own: idle and full-load power of the unit's standard cells, and the
  # top's cell area at release 1.0's.
  set limits [dict create idle_ratio_pct 15.0 slvt_pct 25.0 sinks 24 \
    mxu_tile_utilization_pct [value mxu_tile_place_density_pct] galloon_mxu_utilization_pct [value galloon_mxu_place_density_pct] \
    power_idle_cells_mw 15.0 power_load_cells_mw 280.0 galloon_mxu_cell_area_um2 10100.0]
  if {[info exists ::env(TARGET_SPOIL)]} {
    dict set limits idle_ratio_pct [format %.1f [expr {$idle_ratio - 0.1}]]
    dict set limits slvt_pct [format %.1f [expr {min($tile_slvt, $top_slvt, $unit_slvt) - 0.1}]]
    dict set limits sinks [expr {min([value mxu_tile_sinks_max], [value galloon_mxu_sinks_max]) - 1}]
    dict set limits mxu_tile_utilization_pct [format %.1f [expr {[value mxu_tile_utilization_pct] - 0.1}]]
    dict set limits galloon_mxu_utilization_pct [format %.1f [expr {[value galloon_mxu_utilization_pct] - 0.1}]]
    foreach name {power_idle_cells_mw power_load_cells_mw galloon_mxu_cell_area_um2} {
      dict set limits $name [format %.2f [expr {[value $name] - 0.01}]]
    }
  }

  judge idle_ratio_pct $idle_ratio [dict get $limits idle_ratio_pct]
  judge mxu_tile_slvt_pct $tile_slvt [dict get $limits slvt_pct]
  judge galloon_mxu_slvt_pct $top_slvt [dict get $limits slvt_pct]
  judge unit_slvt_pct $unit_slvt [dict get $limits slvt_pct]
  judge mxu_tile_sinks_max [value mxu_tile_sinks_max] [dict get $limits sinks]
  judge galloon_mxu_sinks_max [value galloon_mxu_sinks_max] [dict get $limits sinks]
  judge mxu_tile_utilization_pct [value mxu_tile_utilization_pct] [dict get $limits mxu_tile_utilization_pct]
  judge galloon_mxu_utilization_pct [value galloon_mxu_utilization_pct] [dict get $limits galloon_mxu_utilization_pct]
  foreach name {power_idle_cells_mw power_load_cells_mw galloon_mxu_cell_area_um2} {
    judge $name [value $name] [dict get $limits $name]
  }

  set failed 0
  foreach result $results {
    puts $result
    if {[string match FAIL* $result]} { incr failed }
  }
  if {$failed} {
    puts "TARGETS FAIL $failed of [llength $results] figures over their limits"
    exit 1
  }
  puts "TARGETS PASS [llength $results] figures within their limits"
  exit
}

puts "FAIL unknown step $step"
exit 1
