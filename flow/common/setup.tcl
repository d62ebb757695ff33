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
foreach lib [dict get $corner_libs SS] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [dict get $macro_libs $macro]
}
foreach view $block_libs {
  read_liberty $view
}
