source flow/common/kit.tcl
source flow/galloon_mxu/settings.tcl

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
read_def build/galloon_mxu/detail_place.def

# Cells and macros only: the metal of the power grid would cover them.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden build/galloon_mxu/placed.png
