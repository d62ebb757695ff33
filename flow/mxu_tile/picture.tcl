source flow/common/kit.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def build/mxu_tile/final.def

# Signal layers only: the M5 straps would cover the routing below them.
save_image -resolution 0.04 -display_option {Layers/M5 false} -display_option {Layers/V4 false} build/mxu_tile/routed.png
