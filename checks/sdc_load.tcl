source flow/common/kit.tcl
set folder $::env(SDC_FOLDER)
set level $::env(SDC_LEVEL)
set corner $::env(SDC_CORNER)
set sdc $::env(SDC_FILE)

# LIBRARIES AND NETLIST
# The top takes the tile by the Liberty view of the same corner from the hand-off folder.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
if {$level eq "galloon_mxu"} {
  foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty [dict get $macro_libs $macro]
  }
  read_liberty $folder/mxu_tile/mxu_tile_$corner.lib
}
read_verilog $folder/$level/$level.v
link_design $level

# CONSTRAINTS
# Everything printed from here on is judged by the caller, which takes any warning as a fault.
puts "LOAD $sdc"
if {[catch {read_sdc $sdc} message]} {
  puts "read_sdc stopped: $message"
  exit 1
}
puts "LOADED $sdc"
