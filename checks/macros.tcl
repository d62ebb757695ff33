# Each macro is placed and fixed, inside the core, on the manufacturing grid, in an orientation that
# the level allows, and clear of every other macro.
proc check_macros {block} {
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend ::failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend ::failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend ::failures "macro $name is off the manufacturing grid"
    }
    set allowed R0
    if {[dict exists $::macro_orientations $master]} {
      set allowed [dict get $::macro_orientations $master]
    }
    if {[$inst getOrient] ni $allowed} {
      lappend ::failures "macro $name is [$inst getOrient], not one of $allowed"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend ::failures "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  return [llength $placed]
}
