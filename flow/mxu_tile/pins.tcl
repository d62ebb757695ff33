set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]
set edge_margin 2.0

# NORTH AND SOUTH
# Lane i reads act_data and wgt_data bits 8i+7:8i, so both edges give lane i the same column and its
# activation and weight bits the same x. Controls sit in the middle, between lanes 15 and 16, with clk
# in the middle of the south edge.
set north_controls {act_scale act_valid act_token act_first act_last act_wswap act_fmt res_shift rst_n scan_en}
set south_controls {wgt_scale wgt_fmt clk wgt_load}
set north {}
set south {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit == 128} {
    foreach bus $north_controls {
      lappend north {*}[lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
    }
    foreach bus $south_controls {
      lappend south {*}[lsort -dictionary [lmap port [get_ports $bus*] {get_name $port}]]
    }
    while {[llength $south] < [llength $north]} {
      lappend south {}
    }
  }
  lappend north "act_data\[$bit\]"
  lappend south "wgt_data\[$bit\]"
}

# M3 tracks run every 0.036 um from 0.009.
set step [expr {($width - 2 * $edge_margin) / ([llength $north] - 1)}]
set slot 0
foreach top_pin $north bottom_pin $south {
  set x [expr {0.009 + round(($edge_margin + $slot * $step - 0.009) / 0.036) * 0.036}]
  place_pin -pin_name $top_pin -layer M3 -location [list $x $height] -force_to_die_boundary
  if {$bottom_pin ne ""} {
    place_pin -pin_name $bottom_pin -layer M3 -location [list $x 0] -force_to_die_boundary
  }
  incr slot
}

# WEST AND EAST
# The shadow chain crosses each channel as straight M4 wires, so res_in[i] and res_out[i] stand at the
# same height, as do scan_in[k] and scan_out[k]. Chain k runs through the k-th quarter of the height,
# and its scan pins sit in the middle of that quarter.
set rows {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * 256 / $scan_chains}]
  set middle [expr {$first + 128 / $scan_chains}]
  set last [expr {$first + 256 / $scan_chains}]
  for {set bit $first} {$bit < $middle} {incr bit} {
    lappend rows $bit
  }
  lappend rows "scan$chain"
  for {set bit $middle} {$bit < $last} {incr bit} {
    lappend rows $bit
  }
}

# M4 tracks run every 0.048 um from 0.012.
set step [expr {($height - 2 * $edge_margin) / ([llength $rows] - 1)}]
set slot 0
foreach row $rows {
  set y [expr {0.012 + round(($edge_margin + $slot * $step - 0.012) / 0.048) * 0.048}]
  if {[string match scan* $row]} {
    set index [string range $row 4 end]
    set in_pin "scan_in\[$index\]"
    set out_pin "scan_out\[$index\]"
  } else {
    set in_pin "res_in\[$row\]"
    set out_pin "res_out\[$row\]"
  }
  place_pin -pin_name $in_pin -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer M4 -location [list $width $y] -force_to_die_boundary
  incr slot
}
