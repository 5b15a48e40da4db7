# Top floorplan stage (reads 1_synth.v; writes 2_1_floorplan.odb)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_netlist
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Round up or down to a grid step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Read the partition and RAM sizes
set lane [$db findMaster $lane_master]
set ram [$db findMaster [lindex $macro_masters 0]]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]

# Find the boundary registers
# They drive the partitions' inputs, directly or through one inverter, and sit in
# the north channel, so the west arm need not hold them.
set boundary {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      dict set boundary [$source getName] 1
      set inputs [lmap term [$source getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
        foreach upstream [[[lindex $inputs 0] getNet] getITerms] {
          if {[$upstream isOutputSignal]} {
            dict set boundary [[$upstream getInst] getName] 1
          }
        }
      }
    }
  }
}

# Sum the cell area that the west arm must hold
# Scan swap follows this stage and widens every flop to its scan twin.
set flop_growth [expr {[microns [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]] \
  / [microns [[$db findMaster DFFHQNx1_ASAP7_75t_L] getWidth]]}]
set cell_area 0.0
set west_cell_area 0.0
set lane_count 0
set ram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $lane} {
    incr lane_count
    continue
  }
  if {$master eq $ram} {
    incr ram_count
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    set area [expr {$area * $flop_growth}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $boundary [$inst getName]]} {
    set west_cell_area [expr {$west_cell_area + $area}]
  }
}
if {$lane_count != 4 || $ram_count != 8} {
  error "expected 4 lanes and 8 counter RAMs, found $lane_count and $ram_count"
}

# Lay out the partition row
# Partitions step on a 0.432 um pitch, which is a whole number of sites and of
# M3 and M5 tracks, and on a 2.16 um pitch in y, which is a whole number of row
# pairs and of M2 and M4 tracks.
set lane_pitch [snap_down [expr {$lane_width + $lane_channel_max}] $x_step]
set lane_channel [expr {$lane_pitch - $lane_width}]
set lane_x0 $arm_edge_margin
set lane_y0 $south_strip
set row_width [expr {3 * $lane_pitch + $lane_width}]
set die_width [snap_up [expr {$lane_x0 + $row_width + $arm_edge_margin}] $x_step]
set south_height [snap_up [expr {$lane_y0 + $lane_height + $north_channel}] $y_step]

# Size the west arm
# Its east edge, the notch's west-facing side, falls in the middle of the channel
# between lanes 0 and 1, so the whole notch lies over lanes 1 to 3.
set west_width [snap_down [expr {$lane_x0 + $lane_width + $lane_channel / 2}] $x_step]
set ram_footprint [expr {$ram_count * ($ram_width + 2 * $macro_halo) * ($ram_height + 2 * $macro_halo)}]
set west_needed [expr {$west_cell_area / $west_utilization + $ram_footprint}]
set ram_stack [expr {2 * $ram_height + 2 * $macro_halo + $core_margin + $west_ram_clearance}]
set west_height [snap_up [expr {max($ram_stack, $west_needed / $west_width)}] $y_step]
set die_height [expr {$south_height + $west_height}]

# Draw the L
# Vertices run counterclockwise from the southwest corner. The core is the same
# polygon moved in by the core margin on every side.
set outline [list 0 0 $die_width 0 $die_width $south_height $west_width $south_height \
  $west_width $die_height 0 $die_height]
set m $core_margin
set core_outline [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$south_height - $m}] \
  [expr {$west_width - $m}] [expr {$south_height - $m}] [expr {$west_width - $m}] [expr {$die_height - $m}] \
  $m [expr {$die_height - $m}]]
initialize_floorplan -site $site_name -die_area $outline -core_area $core_outline
source [file join $platform_dir openRoad make_tracks.tcl]

# Report the plan
set l_area [expr {$die_width * $south_height + $west_width * $west_height}]
set macro_area [expr {4 * $lane_width * $lane_height + $ram_count * $ram_width * $ram_height}]
set report [open [file join $build_dir reports floorplan.txt] w]
puts $report "outline_um [lmap value $outline {format %.3f $value}]"
puts $report "core_outline_um [lmap value $core_outline {format %.3f $value}]"
puts $report "bounding_box_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "south_arm_um [format {%.3f %.3f} $die_width $south_height]"
puts $report "west_arm_um [format {%.3f %.3f} $west_width $west_height]"
puts $report "notch_um [format {%.3f %.3f} [expr {$die_width - $west_width}] $west_height]"
puts $report "l_area_um2 [format %.1f $l_area]"
puts $report "lane_um [format {%.3f %.3f} $lane_width $lane_height]"
puts $report "lane_origin_um [format {%.3f %.3f} $lane_x0 $lane_y0]"
puts $report "lane_pitch_um [format %.3f $lane_pitch]"
puts $report "lane_channel_um [format %.3f $lane_channel]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "west_cell_area_um2 [format %.1f $west_cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $l_area}]]"
close $report

puts [format "L outline %.3f x %.3f um, south arm %.3f um tall, west arm %.3f x %.3f um" \
  $die_width $die_height $south_height $west_width $west_height]
puts [format "Partitions %.3f x %.3f um at a pitch of %.3f um (channel %.3f um)" \
  $lane_width $lane_height $lane_pitch $lane_channel]
puts [format "L area %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $l_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

save_database 2_1_floorplan
