source flow/common/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef [dict get $macro_lefs $macro]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/${level}_flow.sdc

# OUTLINE AND MACROS
source flow/$level/floorplan.tcl

# TRACKS AND TAPS
source $platform/openRoad/make_tracks.tcl
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
write_db $build/floorplan.odb
