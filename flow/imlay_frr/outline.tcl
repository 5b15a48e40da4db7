# Top outline

# Read the L from the die polygon into die_width, die_height, west_width and
# south_height (microns). The notch is the northeast corner, from west_width to
# die_width and from south_height to die_height.
proc read_outline {} {
  global die_width die_height west_width south_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    dict set corners "[$point getX] [$point getY]" 1
  }
  set corners [dict keys $corners]
  if {[llength $corners] != 6} {
    error "the top outline should be an L of 6 vertices, not [llength $corners]"
  }
  set xs [lsort -integer -unique [lmap corner $corners {lindex $corner 0}]]
  set ys [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
  lassign $xs x0 x1 x2
  lassign $ys y0 y1 y2
  if {$x0 != 0 || $y0 != 0 || "$x1 $y1" ni $corners || "$x2 $y2" in $corners} {
    error "the top outline is not an L with its notch at the northeast"
  }
  set west_width [expr {$x1 / double($dbu)}]
  set die_width [expr {$x2 / double($dbu)}]
  set south_height [expr {$y1 / double($dbu)}]
  set die_height [expr {$y2 / double($dbu)}]
}
