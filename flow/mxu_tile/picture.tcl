source flow/common/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def build/mxu_tile/final.def

# Signal layers only: the M5 straps would cover the routing below them.
# The run records take a smaller copy, at PICTURE_RESOLUTION um a pixel into PICTURE_FILE.
set resolution 0.04
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set file build/mxu_tile/routed.png
if {[info exists ::env(PICTURE_FILE)]} {
  set file $::env(PICTURE_FILE)
}
save_image -resolution $resolution -display_option {Layers/M5 false} -display_option {Layers/V4 false} $file
