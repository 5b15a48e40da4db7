# Top pin placement

source flow/imlay_frr/outline.tcl
read_outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a routing layer's track origin and pitch across its preferred direction
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {$origin / double($::dbu)}] [expr {$step / double($::dbu)}]]
}

# Place one pin on an edge, its inner end pin_depth into the die
# Side is the direction the edge faces: west and south for the die's own edges,
# east and north for the notch's inner edges at west_width and south_height.
proc place_on_edge {name layer side position} {
  global pin_depth west_width south_height
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set width [expr {$width / double($::dbu)}]
  switch $side {
    west {
      set location [list [expr {$pin_depth / 2}] $position]
      set size [list $pin_depth $width]
    }
    east {
      set location [list [expr {$west_width - $pin_depth / 2}] $position]
      set size [list $pin_depth $width]
    }
    south {
      set location [list $position [expr {$pin_depth / 2}]]
      set size [list $width $pin_depth]
    }
    north {
      set location [list $position [expr {$south_height - $pin_depth / 2}]]
      set size [list $width $pin_depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Find the partition pin that a port's net reaches, as {x y}, or nothing
proc partition_pin {name} {
  set net [[$::block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::lane_master} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return {}
}

# List the ports that match a glob, in bit order
proc ports_matching {pattern} {
  set names [lmap term [$::block getBTerms] {
    expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
  }]
  return [lsort -dictionary $names]
}

# Place a row of pins at a fixed step of tracks, centered on a target and kept
# between low and high
proc place_row {names layer side tracks target low high} {
  lassign [track_grid $layer] origin pitch
  set step [expr {$tracks * $pitch}]
  set span [expr {([llength $names] - 1) * $step}]
  if {$span > $high - $low} {
    error "[llength $names] pins at [format %.3f $step] um need [format %.1f $span] um on the $side edge, and only [format %.1f [expr {$high - $low}]] um are free"
  }
  set start [expr {min(max($target - $span / 2, $low), $high - $span)}]
  set start [expr {$origin + ceil(($start - $origin) / $pitch - 1e-9) * $pitch}]
  set position $start
  foreach name $names {
    place_on_edge $name $layer $side $position
    set position [expr {$position + $step}]
  }
  puts [format "Placed %4d pins on %s, %s edge, from %.3f to %.3f um" \
    [llength $names] $layer $side $start [expr {$position - $step}]]
}

# Sort ports by the x of the partition pin that each reaches
proc by_partition_x {names} {
  set keyed {}
  foreach name $names {
    set pin [partition_pin $name]
    if {$pin eq ""} {
      error "$name reaches no partition pin"
    }
    lappend keyed [list [lindex $pin 0] $name]
  }
  return [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
}

proc mean_partition_x {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [lindex [partition_pin $name] 0]}]
  }
  return [expr {$total / [llength $names]}]
}

# Find each partition's x range
set lane_range {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    dict set lane_range [$inst getName] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}

# Lane inputs
# Lane 0 enters on the notch's west-facing edge, from its foot upward. The pin
# bound for the partition's westmost input sits highest, so that no two routes
# cross on their way west and then south. Lanes 1 to 3 enter on the notch's
# south-facing edge, each over its own partition and in its partition's order.
set lane0_inputs [by_partition_x [ports_matching lane0_in_*]]
set lane0_inputs [lreverse $lane0_inputs]
place_row $lane0_inputs $lane0_input_layer east $lane0_input_tracks \
  [expr {$south_height + $corner_clearance}] [expr {$south_height + $corner_clearance}] \
  [expr {$die_height - $corner_clearance}]
foreach lane {1 2 3} {
  set names [by_partition_x [ports_matching lane${lane}_in_*]]
  lassign [dict get $lane_range u_lane$lane] low high
  set low [expr {max($low, $west_width + $corner_clearance)}]
  place_row $names $lane_input_layer north $lane_input_tracks [mean_partition_x $names] $low $high
}

# Lane outputs
# Each lane leaves on the south edge below its partition, in the order of the
# partition's own south-edge pins.
foreach lane {0 1 2 3} {
  set names [by_partition_x [ports_matching lane${lane}_out_*]]
  lassign [dict get $lane_range u_lane$lane] low high
  set low [expr {max($low, $corner_clearance)}]
  set high [expr {min($high, $die_width - $corner_clearance)}]
  place_row $names $lane_output_layer south $lane_output_tracks [mean_partition_x $names] $low $high
}

# West edge
# Clock, reset, APB, port status and scan enter on the west arm's west edge,
# spread over its length from north to south with clk at the south end, the
# nearest point to the north channel where the trunk starts.
set west_names {}
foreach pattern {apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* \
    apb_ready apb_slverr port_status* scan_en scan_in* scan_out* rst_n clk} {
  lappend west_names {*}[ports_matching $pattern]
}
set low [expr {$south_height + $corner_clearance}]
set high [expr {$die_height - $corner_clearance}]
lassign [track_grid $west_layer] origin pitch
set tracks [expr {max($west_tracks, int(($high - $low) / ([llength $west_names] - 1) / $pitch))}]
place_row [lreverse $west_names] $west_layer west $tracks $low $low $high

# Check that every port has a placed pin
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, among them [lrange $unplaced 0 4]"
}
puts "Every port has a pin"
