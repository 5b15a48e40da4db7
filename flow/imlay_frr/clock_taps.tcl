# Top clock taps

# A tap group is a set of clock sinks on a net of its own (clock_tap_GROUP), fed
# from a source net by a chain of buffers named clock_tap_GROUP_N. The chain sets
# the group's delay, and the tree builder fills in the tree below the tap net.

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Create a buffer at x y (um) that reads input_net, and return it
# Its output net takes the buffer's name with _out, because Verilog and SPEF
# readers take a cell and a net of one name for one object.
proc clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

# Move clock pins to another net
proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Tell whether an instance is one of the tree builder's dummy loads (clkload*),
# a cell that balances a net's load and whose outputs drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Split the tree's leaf nets whose sinks spread wider than diameter (um)
# A leaf net is a clknet_* net whose loads are all register or clock gate pins,
# or dummy loads, which move with the run that they stand in. A net of the tap
# tree with a dummy load beside ten registers over 81 um was once left whole,
# and its farthest clock pin came out at 75.7 ps of slew at TT once routed.
# Its sinks are cut into runs along the wider axis, each at most diameter long,
# the leaf driver moves to the first run's middle, and every later run gets a
# buffer of the driver's cell, fed from the driver's own input and placed at the
# run's middle, so that every sink keeps the same number of levels. Returns the number of buffers added.
proc split_wide_leaves {diameter} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver [cell_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set points {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![string match ICG* [$master getName]] \
        && ![dummy_load [$iterm getInst]]} {
        set leaf 0
        break
      }
      lappend points [list $iterm {*}[iterm_centre $iterm]]
    }
    if {!$leaf || [llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($x_span, $y_span) <= $diameter} {
      continue
    }
    set axis [expr {$x_span >= $y_span ? 1 : 2}]
    set runs {}
    set run {}
    foreach point [lsort -real -index $axis $points] {
      if {[llength $run] > 0 && [lindex $point $axis] - [lindex $run 0 $axis] > $diameter} {
        lappend runs $run
        set run {}
      }
      lappend run $point
    }
    lappend runs $run
    set input [[$driver findITerm A] getNet]
    set first [lindex $runs 0]
    set x [mean_of [lmap point $first {lindex $point 1}]]
    set y [mean_of [lmap point $first {lindex $point 2}]]
    $driver setLocation [dbu [expr {$x - [microns [[$driver getMaster] getWidth]] / 2}]] [dbu $y]
    set index 0
    foreach run [lrange $runs 1 end] {
      incr index
      set x [mean_of [lmap point $run {lindex $point 1}]]
      set y [mean_of [lmap point $run {lindex $point 2}]]
      set buffer [clock_buffer [$driver getName]_split$index [[$driver getMaster] getName] $input $x $y]
      move_pins [lmap point $run {lindex $point 0}] [output_net $buffer]
      incr added
    }
    puts [format "Split leaf %s: %d sinks over %.1f um into %d runs" [$net getName] [llength $points] \
      [expr {max($x_span, $y_span)}] [llength $runs]]
  }
  return $added
}

# Return the register and macro clock pins below a net, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks $iterm
      } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return {mean least most worst_slew} of the clock arrivals (ps) at the sinks below a net
proc sink_figures {net} {
  set times {}
  set slew 0.0
  foreach iterm [clock_sinks $net] {
    set pin [sta_pin $iterm]
    lappend times [clock_arrival $pin]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  if {[llength $times] == 0} {
    error "no clock sink below [$net getName]"
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $slew]
}

proc tap_net {group} {
  set net [[ord::get_db_block] findNet clock_tap_$group]
  if {$net eq "NULL"} {
    error "no tap net clock_tap_$group"
  }
  return $net
}

# Return the cell that drives a net, or nothing for a net driven by a port
proc cell_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the point (um) where a net is driven, by a cell or by a port
proc source_point {net} {
  set driver [cell_driver $net]
  if {$driver ne ""} {
    return [inst_centre $driver]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [microns [$box xMax]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return a group's chain buffers from the source to the tap
proc tap_chain {group} {
  set chain {}
  set inst [cell_driver [tap_net $group]]
  while {$inst ne "" && [string match clock_tap_${group}_* [$inst getName]]} {
    set chain [linsert $chain 0 $inst]
    set inst [cell_driver [[$inst findITerm A] getNet]]
  }
  return $chain
}

# Build a group's tap: a chain of count buffers from the source net to x y, the
# first one beside the source and the last one driving the tap net, and move the
# sinks onto it
proc build_tap {group source_net sinks count master x y {tail_master ""}} {
  global tap_serial
  lassign [source_point $source_net] x0 y0
  set block [ord::get_db_block]
  set tap [odb::dbNet_create $block clock_tap_$group]
  $tap setSigType CLOCK
  set input $source_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {$count == 1 ? 1.0 : double($index - 1) / ($count - 1)}]
    set cell [expr {$index == $count && $tail_master ne "" ? $tail_master : $master}]
    set buffer [clock_buffer clock_tap_${group}_[incr tap_serial($group)] $cell $input \
      [expr {$x0 + $fraction * ($x - $x0)}] [expr {$y0 + $fraction * ($y - $y0)}]]
    set input [output_net $buffer]
  }
  set last [net_driver $input]
  set old [output_net $last]
  [$last findITerm Y] disconnect
  odb::dbNet_destroy $old
  [$last findITerm Y] connect $tap
  move_pins $sinks $tap
  return $tap
}

# Re-estimate the wires of changed nets alone, which keeps each trial fast
proc refresh_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Add a buffer behind the head of a group's chain, beside it, or ahead of a lone tap buffer
proc lengthen_tap {group master} {
  global tap_serial
  set chain [tap_chain $group]
  set head [lindex $chain 0]
  if {[llength $chain] == 1} {
    set net [[$head findITerm A] getNet]
    set loads [list [$head findITerm A]]
  } else {
    set net [output_net $head]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  lassign [inst_centre $head] x y
  set buffer [clock_buffer clock_tap_${group}_[incr tap_serial($group)] $master $net $x $y]
  move_pins $loads [output_net $buffer]
  refresh_nets [list $net [output_net $buffer]]
}

# Remove the buffer behind the head of a group's chain, or the head of a chain of two
# The head stays beside the source, so the source net stays short.
proc shorten_tap {group} {
  set chain [tap_chain $group]
  set inst [lindex $chain [expr {[llength $chain] > 2 ? 1 : 0}]]
  set input [[$inst findITerm A] getNet]
  set out [output_net $inst]
  set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  move_pins $loads $input
  refresh_nets [list $input]
}

# Return the worst slew (ps) at the inputs that a group's chain drives
# A chain shortened by whole buffers can leave one buffer driving a long wire.
proc chain_slew {group} {
  set slew 0.0
  foreach inst [tap_chain $group] {
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max_rise])}]
      }
    }
  }
  return $slew
}

# Bring a group's mean sink arrival (ps) to the target
# Whole buffers are added or removed at the chain's head first, then each chain
# buffer takes the size from tap_trim_buffers that comes nearest, as long as the
# sinks' slew (ps) stays within the limit. A fixed tail keeps its size.
proc tune_tap {group target slew_limit {fixed_tail 0}} {
  global tap_chain_buffer tap_trim_buffers
  set tap [tap_net $group]
  set mean [lindex [sink_figures $tap] 0]
  for {set step 0} {$step < 40} {incr step} {
    set error [expr {$target - $mean}]
    if {$error > 0} {
      lengthen_tap $group $tap_chain_buffer
      set trial [lindex [sink_figures $tap] 0]
      if {abs($target - $trial) >= abs($error)} {
        shorten_tap $group
        break
      }
    } elseif {[llength [tap_chain $group]] > 1} {
      shorten_tap $group
      set trial [lindex [sink_figures $tap] 0]
      if {abs($target - $trial) >= abs($error) || [chain_slew $group] > $slew_limit} {
        lengthen_tap $group $tap_chain_buffer
        break
      }
    } else {
      break
    }
    set mean $trial
  }

  foreach pass {1 2} {
    set chain [tap_chain $group]
    if {$fixed_tail} {
      set chain [lrange $chain 0 end-1]
    }
    foreach inst $chain {
      set nets [list [[$inst findITerm A] getNet] [output_net $inst]]
      set best_master [$inst getMaster]
      lassign [sink_figures $tap] mean
      set best_error [expr {abs($target - $mean)}]
      foreach master [masters $tap_trim_buffers] {
        $inst swapMaster $master
        refresh_nets $nets
        lassign [sink_figures $tap] trial - - slew
        set slew [expr {max($slew, [chain_slew $group])}]
        if {$slew <= $slew_limit && abs($target - $trial) < $best_error} {
          set best_error [expr {abs($target - $trial)}]
          set best_master $master
        }
      }
      $inst swapMaster $best_master
      refresh_nets $nets
    }
  }
  lassign [sink_figures $tap] mean least most
  puts [format "Tap %-22s %2d buffers, mean %.1f ps (target %.1f), sinks %.1f to %.1f ps" \
    $group [llength [tap_chain $group]] $mean $target $least $most]
  return $mean
}

# Return the partition's own clock latency (ps) from its view report of one corner
proc lane_latency {corner} {
  global lane_views
  set file [file join $lane_views reports views_clock_$corner.txt]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set section [string first "as the view is written" $text]
  if {$section < 0 || ![regexp {flops \d+ insertion min (\S+) max (\S+) mean (\S+)} \
      [string range $text $section end] -> least most mean]} {
    error "$file gives no flop insertion for the view as written"
  }
  return [list $mean $least $most]
}

# Write the tree's arrivals at the session's corner: partition pins and flops,
# boundary, top and APB registers, counter RAMs and the skews between them
proc report_top_clock {file label lane_corner} {
  global tap_groups
  set block [ord::get_db_block]
  lassign [lane_latency $lane_corner] latency lane_least lane_most
  set channel [open $file a]
  puts $channel "$label (partition latency $latency ps, flops $lane_least to $lane_most)"
  puts $channel [format "  %-28s %6s %8s %8s %8s" "clock pins" count min mean max]

  set pins {}
  set lane_means {}
  set all_clk {}
  set latest 0.0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set pin [clock_arrival [get_pins $lane/clk]]
    dict set pins $lane $pin
    lappend lane_means [expr {$pin + $latency}]
    lappend all_clk [expr {$pin + $lane_least}] [expr {$pin + $lane_most}]
    set latest [expr {max($latest, $pin + $lane_most)}]
    puts $channel [format "  %-28s %6d %8.1f %8.1f %8.1f" "$lane/clk pin" 1 $pin $pin $pin]
    puts $channel [format "  %-28s %6s %8.1f %8.1f %8.1f" "$lane flops" "" \
      [expr {$pin + $lane_least}] [expr {$pin + $latency}] [expr {$pin + $lane_most}]]
  }

  set top_times {}
  set ram_pins {}
  foreach {group kind} $tap_groups {
    set times {}
    foreach iterm [clock_sinks [tap_net $group]] {
      set time [clock_arrival [sta_pin $iterm]]
      set latest [expr {max($latest, [get_property [sta_pin $iterm] arrival_max_rise])}]
      if {$kind eq "ram"} {
        lappend ram_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $time]
      } else {
        lappend times $time
      }
      if {$kind ne "apb"} {
        lappend all_clk $time
      }
    }
    if {$kind in {top lane}} {
      lappend top_times {*}$times
    }
    if {[llength $times] > 0} {
      puts $channel [format "  %-28s %6d %8.1f %8.1f %8.1f" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  foreach entry [lsort -index 0 $ram_pins] {
    lassign $entry name time
    puts $channel [format "  %-46s %8.1f lead %.1f" $name $time [expr {$top_mean - $time}]]
  }

  set lane_pins [dict values $pins]
  set lane_mean [expr {[tcl::mathop::+ {*}$lane_means] / 4}]
  puts $channel [format "  top flops mean %.1f ps, partition flops mean %.1f ps, difference %.1f ps" \
    $top_mean $lane_mean [expr {$top_mean - $lane_mean}]]
  puts $channel [format "  partition pins skew %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$lane_pins] - [tcl::mathfunc::min {*}$lane_pins]}]]
  puts $channel [format "  clk skew across both levels %.1f ps, latest insertion %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all_clk] - [tcl::mathfunc::min {*}$all_clk]}] $latest]
  close $channel
}
