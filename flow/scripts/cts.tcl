# Clock tree stage (reads 3_3_place.odb; writes 4_1_cts.odb and reports/cts_*.txt)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database 3_3_place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# Take the memory clock pins off the net
# The builder would put the memories on a macro tree of their own, clocked well
# before the flops, so they are hung on the register tree once it is built.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $memory_clock_pin]
    set root_net [$iterm getNet]
    $iterm disconnect
    lappend memories $inst
  }
}
puts "Took [llength $memories] memory clock pins off [$root_net getName]"

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
lassign [clock_sink_arrivals] flops
puts [format "Tree built, flop skew %.1f ps" \
  [expr {[tcl::mathfunc::max {*}[dict values $flops]] - [tcl::mathfunc::min {*}[dict values $flops]]}]]

# Re-estimate the wires of changed nets alone, which keeps each trial below a second
proc refresh_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Return {mean worst_slew} over the flop clock pins on a net, or {} for a net without flops
proc leaf_figures {net} {
  set times {}
  set slew 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/CLK]
      lappend times [clock_arrival $pin]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $slew]
}

# Slow the early leaves towards the latest
# The builder leaves about 30 ps between its leaves. A weaker buffer on an early
# leaf narrows that here, and the global route stage trims again on its wires.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set figures [leaf_figures [[$inst findITerm Y] getNet]]
  if {[llength $figures] > 0} {
    lappend leaves [list $inst [lindex $figures 0]]
  }
}
set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
set leaf_target [expr {$latest - $leaf_trim_margin}]
set trimmed 0
foreach leaf $leaves {
  lassign $leaf inst mean
  if {$mean >= $leaf_target - $leaf_trim_margin} {
    continue
  }
  set nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
  set original [$inst getMaster]
  set best_master $original
  set best_error [expr {abs($mean - $leaf_target)}]
  foreach master [masters $leaf_trim_buffers] {
    $inst swapMaster $master
    refresh_nets $nets
    lassign [leaf_figures [lindex $nets 1]] trial slew
    set error [expr {abs($trial - $leaf_target)}]
    if {$slew <= $leaf_slew_limit && $error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  $inst swapMaster $best_master
  refresh_nets $nets
  if {$best_master ne $original} {
    incr trimmed
  }
}
estimate_parasitics -placement
lassign [clock_sink_arrivals] flops
puts [format "Trimmed %d of %d leaves towards %.1f ps, flop skew %.1f ps" $trimmed [llength $leaves] $leaf_target \
  [expr {[tcl::mathfunc::max {*}[dict values $flops]] - [tcl::mathfunc::min {*}[dict values $flops]]}]]

# Return 1 for a net that hangs below the root through buffers alone
# A net below a clock gate would stop the memory whenever the gate is shut.
proc ungated {net root} {
  while {$net ne $root} {
    set input [[net_driver $net] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 1
}

# List the ungated tree nets with their driver's arrival and location
proc tree_nets {root} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [ungated $net $root]} {
      lappend found [list $net [clock_arrival [get_pins [$inst getName]/Y]] [$inst getLocation]]
    }
  }
  return $found
}

# Return how far the memory clock arrival is from the target
proc memory_error {memory_pin} {
  global memory_target
  return [expr {abs([clock_arrival $memory_pin] - $memory_target)}]
}

# Try each tap net with each buffer size, and keep the one nearest the target
proc tune_memory {buffer memory_pin taps} {
  global memory_clock_buffers
  set input [$buffer findITerm A]
  set output [[$buffer findITerm Y] getNet]
  set best_error ""
  foreach tap $taps {
    lassign $tap net x y
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    foreach master [masters $memory_clock_buffers] {
      $buffer swapMaster $master
      refresh_nets [list $old_net $net $output]
      set old_net $net
      set error [memory_error $memory_pin]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best [list $tap $master]
      }
    }
  }
  lassign $best tap master
  lassign $tap net x y
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  $buffer swapMaster $master
  refresh_nets [list $old_net $net $output]
  return [list [$net getName] [$master getName] $best_error]
}

proc flop_mean {} {
  lassign [clock_sink_arrivals] flops
  return [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
}

# Hang each memory on the tree through two buffers
# The tap buffer stands beside a tree buffer, so the tree sees one small load, and
# drives the long wire. The drive buffer stands at the memory pin, so the clock
# edge there stays sharp.
set memory_target [expr {[flop_mean] - $memory_placement_lead}]
puts [format "Memory target %.1f ps" $memory_target]
set dbu [$block getDbUnitsPerMicron]
set memory_buffers {}
foreach inst $memories {
  set name [$inst getName]
  set iterm [$inst findITerm $memory_clock_pin]
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$inst_box xMin] < [$inst_box xMax] - $pin_x} {
    set drive_x [expr {[$inst_box xMin] - 3 * $dbu}]
  } else {
    set drive_x [expr {[$inst_box xMax] + 3 * $dbu}]
  }

  # Take the nearest tree nets that arrive early enough for the buffers and their wire
  set candidates {}
  foreach entry [tree_nets $root_net] {
    lassign $entry net arrival location
    lassign $location x y
    set gap [expr {$memory_target - $arrival}]
    if {$gap >= [lindex $memory_tap_gap 0] && $gap <= [lindex $memory_tap_gap 1]} {
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      set step [expr {2.0 * $dbu / max($distance, 1.0)}]
      lappend candidates [list $net [expr {round($x + $step * ($pin_x - $x))}] \
        [expr {round($y + $step * ($pin_y - $y))}] $distance]
    }
  }
  if {[llength $candidates] == 0} {
    error "no tree net arrives $memory_tap_gap ps ahead of the target for $name"
  }
  set taps [lrange [lsort -real -index 3 $candidates] 0 [expr {$memory_tap_trials - 1}]]

  # Insert the drive buffer at the pin, then the tap buffer ahead of it
  lassign [lindex $taps 0] net x y
  $iterm connect $net
  estimate_parasitics -placement
  insert_buffer -buffer_cell [lindex $memory_drive_buffers 0] -load_pins [get_pins $name/$memory_clock_pin] \
    -location [list [expr {double($drive_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name ${name}_clock_drive -net_name ${name}_clock
  set drive [net_driver [$iterm getNet]]
  estimate_parasitics -placement
  insert_buffer -buffer_cell [lindex $memory_clock_buffers 0] -load_pins [get_pins [$drive getName]/A] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_clock_tap -net_name ${name}_clock_wire
  set buffer [net_driver [[$drive findITerm A] getNet]]
  estimate_parasitics -placement

  # Choose the tap and the tap buffer's size
  set memory_pin [get_pins $name/$memory_clock_pin]
  lassign [tune_memory $buffer $memory_pin $taps] net master error
  puts [format "Hung %s on %s by %s (%s) and %s, %.1f ps from the target" \
    $name $net [$buffer getName] $master [$drive getName] $error]
  lappend memory_buffers [list $buffer $memory_pin $taps]
}

# Tune the memories again, since their taps moved the flops' mean
estimate_parasitics -placement
set memory_target [expr {[flop_mean] - $memory_placement_lead}]
puts [format "Memory target %.1f ps" $memory_target]
foreach entry $memory_buffers {
  lassign $entry buffer memory_pin taps
  lassign [tune_memory $buffer $memory_pin $taps] net master error
  puts [format "Moved %s to %s (%s), %.1f ps from the target" [$buffer getName] $net $master $error]
}

# Legalize the memory buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_database 4_1_cts

# Report the tree at this corner
set reports [file join $build_dir reports]
file delete [file join $reports cts_clock.txt]
report_clock_arrivals [file join $reports cts_clock.txt] "after the tree, $corner, placement parasitics"
report_cts -out_file [file join $reports cts_tree.txt]
set file [open [file join $reports cts_clock.txt]]
puts [read $file]
close $file
