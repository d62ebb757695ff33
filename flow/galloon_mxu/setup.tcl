set level $::env(LEVEL)
source flow/common/kit.tcl
source flow/$level/settings.tcl
set build build/$level
set_thread_count $::env(THREADS)

# Hooks hold what only one tool takes; a stage runs without them under another tool.
proc hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} return
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# LIBRARIES
# From the clock tree on, every stage loads SS for setup and FF for hold. The SRAMs have one view,
# which serves both corners, and the tiles take the view written for each corner.
set corners {SS FF}
set corner SS
define_corners {*}$corners
foreach each $corners {
  foreach lib [dict get $corner_libs $each] {
    read_liberty -corner $each $lib
  }
  foreach macro $macros {
    read_liberty -corner $each [dict get $macro_libs $macro]
  }
  read_liberty -corner $each [dict get $block_views $each]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, and the register that stands for it is picked as
# the constraints are read, so they are read again whenever the wires are estimated or extracted anew.
# The hooks follow, since the tool's aim at sign-off is given after the constraints.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/${::level}_flow.sdc
  set_propagated_clock [all_clocks]
  hook place
  hook coupling
  hook ports
}
