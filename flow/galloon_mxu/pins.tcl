# The scan swap rebuilds every flop, which drops it from its region, so the row registers join theirs
# again here.
source flow/galloon_mxu/row_registers.tcl
source flow/galloon_mxu/bus_drivers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]

# Ports of a group go down one edge in even steps from y_top to y_bottom, each on the nearest track
# of the layer.
proc place_group {ports x y_top y_bottom layer} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set origin [expr {double($origin) / $::units}]
  set step [expr {double($step) / $::units}]
  set spacing [expr {($y_top - $y_bottom) / max([llength $ports] - 1, 1)}]
  set slot 0
  foreach port $ports {
    set y [expr {$y_top - $slot * $spacing}]
    set y [expr {$origin + round(($y - $origin) / $step) * $step}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    incr slot
  }
}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

# Height of a tile pin's centre.
proc tile_pin_y {channel_index pin} {
  set iterm [[tile $channel_index] findITerm $pin]
  set box [$iterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}
}

# Middle of the channel between tile rows 1 and 2.
set middle [expr {([[[tile 4] getBBox] yMin] + [[[tile 8] getBBox] yMax]) / 2.0 / $units}]

# ACTIVATION AND WEIGHT STREAMS
# Both enter the west edge in the middle of the height, activations above weights, next to the port
# registers. The activation queue and broadcast root lie east of them in the middle, and the weight
# write bus spreads from there to all eight SRAMs.
place_group [ports_of {act_tdata* act_tuser* act_tvalid act_tready}] 0 [expr {$middle + 70}] [expr {$middle + 6}] M4
place_group [ports_of {clk rst_n scan_en}] 0 [expr {$middle + 3}] [expr {$middle - 3}] M4
place_group [ports_of {wgt_tdata* wgt_tuser* wgt_tvalid wgt_tlast wgt_tready}] 0 [expr {$middle - 6}] [expr {$middle - 70}] M4

# RESULT STREAM
# The collector takes the four row chains at the east edge of the array, and its port registers sit
# in the middle of the east strip.
place_group [ports_of {res_tdata* res_tvalid res_tlast res_tready}] $die_width [expr {$middle + 32}] [expr {$middle - 32}] M4

# SCAN
# Chain 4r+q enters beside tile row r and leaves through tile chain q of its easternmost tile, so each
# scan pin stands at the height of that tile's own scan pin. Scan pins take M6, clear of the M4 groups.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set row [expr {$chain / 4}]
  set position [expr {$chain % 4}]
  set y_in [tile_pin_y [expr {4 * $row + 3}] "scan_in\[$position\]"]
  set y_out [tile_pin_y [expr {4 * $row}] "scan_out\[$position\]"]
  place_group [list "scan_in\[$chain\]"] 0 $y_in $y_in M6
  place_group [list "scan_out\[$chain\]"] $die_width $y_out $y_out M6
}
