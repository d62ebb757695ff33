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

# The placed picture shows cells and macros only, because the power grid's metal would cover them.
# The routed one leaves out M1 and the M8 and M9 mesh, which would cover the signal routing.
set picture $::env(PICTURE)
if {$picture eq "placed"} {
  read_def build/galloon_mxu/detail_place.def
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
} else {
  read_def build/galloon_mxu/final.def
  set layers {M1 M8 M9 V7 V8}
}
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
# The README takes a smaller copy, at PICTURE_RESOLUTION um a pixel into PICTURE_FILE.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set file build/galloon_mxu/$picture.png
if {[info exists ::env(PICTURE_FILE)]} {
  set file $::env(PICTURE_FILE)
}
save_image -resolution $resolution {*}$hidden $file
