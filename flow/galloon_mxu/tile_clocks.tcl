# CORNER
# One corner a session, so that arrivals and the tiles' views are that corner's alone.
set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level/settings.tcl
set corner $::env(CORNER)
set build build/$level
set_thread_count $::env(THREADS)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
read_liberty [dict get $block_views $corner]

# ROUTED TOP
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# REPORT
source flow/galloon_mxu/report_clock.tcl
report_tile_clocks final_$corner $corner
