set platform $::env(FLOW_HOME)/platforms/asap7
set library_folder $platform/lib/NLDM

# LIBERTY BY CORNER
# LVT comes first: it sets the units and gives the flops and clock buffers.
set corner_libs {}
foreach corner {SS TT FF} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files {*}[lsort [glob $library_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $library_folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $library_folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $library_folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $library_folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]]
  }
  dict set corner_libs $corner $files
}

# LEF
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# LAYOUT
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set layout_tech $platform/KLayout/asap7.lyt

# CELL CHOICE
# Flops are plain DFFHQN in LVT, because each has an SDFH twin of the same pins that the scan swap takes.
# DFFHQx4 has no twin. The small xp cells stay barred as in the platform, to ease routing.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG* DFFHQN*_R DFFHQN*_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# Each flavour has its own fillers, since a gap takes the implant of the cells beside it.
set filler_cells {}
foreach vt {L R SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$vt
  }
}

# MACROS
set macro_lefs [dict create fakeram_256x128 $platform/lef/fakeram_256x128.lef fakeram_256x64 $platform/lef/fakeram_256x64.lef]
set macro_libs [dict create fakeram_256x128 $library_folder/fakeram_256x128.lib fakeram_256x64 $library_folder/fakeram_256x64.lib]
