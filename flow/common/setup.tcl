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
# One corner a session, SS unless the stage is given another.
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
foreach view $block_libs {
  read_liberty $view
}
