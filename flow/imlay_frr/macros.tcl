# Top partition and counter RAM placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Place one instance, fixed, with its lower left corner at x y
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-30s %-4s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# Find the instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Read the L
source flow/imlay_frr/outline.tcl
read_outline

# Partitions
# Four copies in a row along the south arm, lane 0 at the west, all R0, with
# the plain channel held under the limit.
set lanes [instances_of $lane_master]
if {[llength $lanes] != 4} {
  error "expected 4 partitions, found [llength $lanes]"
}
set lane_master_db [$db findMaster $lane_master]
set lane_width [expr {[$lane_master_db getWidth] / double($dbu)}]
set lane_pitch [snap_down [expr {$lane_width + $lane_channel_max}] $x_step]
set index 0
foreach inst $lanes {
  place_fixed $inst [expr {$arm_edge_margin + $index * $lane_pitch}] $south_strip R0
  incr index
}

# Counter RAMs
# Two groups of two columns stand in the middle of the west arm, each lane's
# packet and byte RAMs facing each other across the lane's counter logic. The
# west column of a group is mirrored so that its pins, on the long west edge in
# R0, face east. Lanes 0 and 2 take the lower row, lanes 1 and 3 the upper, and
# the upper row lies against the core's north edge.
set ram_master [$db findMaster [lindex $macro_masters 0]]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set logic_gap [expr {ceil(($ram_logic_width + 2 * $macro_halo) / $x_step) * $x_step}]
set back_gap [expr {ceil(2 * $macro_halo / $x_step) * $x_step}]
set group_width [expr {2 * $ram_width + $logic_gap}]
set block_width [expr {2 * $group_width + $back_gap}]
set block_x [snap_down [expr {($west_width - $block_width) / 2}] $x_step]
set upper_y [snap_down [expr {$die_height - $core_margin - $ram_height}] $y_step]
set lower_y [snap_down [expr {$upper_y - 2 * $macro_halo - $ram_height}] $y_step]

foreach lane_index {0 1 2 3} {
  set group [expr {$lane_index / 2}]
  set row_y [expr {$lane_index % 2 ? $upper_y : $lower_y}]
  set group_x [expr {$block_x + $group * ($group_width + $back_gap)}]
  foreach kind {packets bytes} column_x [list $group_x [expr {$group_x + $ram_width + $logic_gap}]] orient {MY R0} {
    set matches [lsearch -all -inline -glob [lmap inst [instances_of [$ram_master getName]] {$inst getName}] "*counters${lane_index}.u_${kind}*"]
    if {[llength $matches] != 1} {
      error "expected one $kind RAM for lane $lane_index, found [llength $matches]"
    }
    place_fixed [$block findInst [lindex $matches 0]] [snap_down $column_x $x_step] $row_y $orient
  }
}

# Check that every macro lies inside the L and on the placement grid
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > round($west_width * $dbu) && [$box yMax] > round($south_height * $dbu)} {
    error "[$inst getName] reaches into the notch"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0 || ([$box yMin] - [$core yMin]) % [$site getHeight] != 0} {
    error "[$inst getName] is off the placement grid"
  }
}
puts "Every macro lies inside the L and on the placement grid"
