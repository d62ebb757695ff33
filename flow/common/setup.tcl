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
# One corner a session, SS unless the stage is given another. A stage that sets corners to a list
# before it sources this file gets each of them, so that repair after the tree mends hold at FF
# against setup at SS. Macros and blocks then take their one view at every corner.
if {![info exists corners]} {
  set corners SS
  if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
  }
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach each $corners {
    foreach lib [dict get $corner_libs $each] {
      read_liberty -corner $each $lib
    }
  }
} else {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
foreach view $block_libs {
  read_liberty $view
}
