# Clock leaves of release 1.1's registers

# Release 1.1's logic stage hung each new register on the nearest top-register
# leaf, four to a leaf, whatever the leaf already drove. A register whose clock
# pin is over the tap slew limit at SS goes to a leaf within reach that has
# drive to spare, or else behind a new buffer fed from its leaf driver's own
# input, so that it keeps the same number of levels.
# Trials are judged on estimated wires, which came out 10 to 45% under the
# extracted slew on release 1.1's top leaves. A receiving leaf must therefore
# stay within rehang_spare_slew, and a new leaf keeps 5 ps of the limit.
set rehang_extraction_margin 5
set rehang_spare_slew 30
set rehang_spare_loads 16

# The moved registers must arrive near the other sinks of their old leaf. Their
# scan links had their hold repaired at the old arrival, and a first trial that
# moved them 27 to 48 ps earlier left -22.9 ps of hold on those links at FF.
set rehang_arrival_tolerance 10

proc rehang_clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc rehang_pin_slew {iterm} {
  set pin [sta_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc rehang_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc rehang_net_slew {net} {
  return [tcl::mathfunc::max 0.0 {*}[lmap iterm [rehang_loads $net] {rehang_pin_slew $iterm}]]
}

# Estimate the wires of changed nets and time them again
# refresh_nets alone leaves the delays of an untouched net as they were.
proc rehang_refresh {nets} {
  refresh_nets $nets
  sta::delays_invalid
}

proc rehang_centre {iterms} {
  set points [lmap iterm $iterms {iterm_centre $iterm}]
  return [list [mean_of [lmap point $points {lindex $point 0}]] [mean_of [lmap point $points {lindex $point 1}]]]
}

# Return the leaves whose loads are all clock pins of the top's own scan flops
# Leaves with partition boundary registers are left out, because their arrivals
# count against the partition's port budgets.
proc rehang_plain_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set loads [rehang_loads $net]
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set plain 1
    foreach iterm $loads {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"
          || [string match lane_* $name] || [string match u_boundary* $name]} {
        set plain 0
        break
      }
    }
    if {$plain && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Return {least most} of the arrivals (ps) at the top's own registers on clk, the listed ones left out
proc rehang_window {skip} {
  set times {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fakeram|fakeregfile|frr_lane)} [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getName] ni $skip} {
      lappend times [clock_arrival $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Return why a trial fails, or nothing when the receiving net and every moved pin keep the limits
# The old leaf only loses loads, so it is not judged.
proc rehang_judge {iterms net limit window target} {
  global rehang_arrival_tolerance
  lassign $window least most
  set slew [rehang_net_slew $net]
  if {$slew > $limit} {
    return [format "%s at %.1f ps of slew" [$net getName] $slew]
  }
  foreach iterm $iterms {
    set time [clock_arrival [sta_pin $iterm]]
    if {$time < $least || $time > $most} {
      return [format "%s arrives at %.1f ps, outside %.1f to %.1f ps" [[$iterm getInst] getName] $time $least $most]
    }
    if {abs($time - $target) > $rehang_arrival_tolerance} {
      return [format "%s arrives at %.1f ps, %.1f ps from its old leaf" [[$iterm getInst] getName] $time [expr {$time - $target}]]
    }
  }
  return ""
}

proc rehang_mean_arrival {iterms} {
  return [mean_of [lmap iterm $iterms {clock_arrival [sta_pin $iterm]}]]
}

# Legalize the given cells with every other placed cell locked
proc rehang_legalize {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Re-hang release 1.1's new registers that are over the slew limit at the session's corner (SS)
# Reads the register list that release 1.1's logic stage wrote, writes a table
# to report_file, and returns {cells nets}: the buffers it added and the nets
# that must be routed again (old leaves, receiving leaves, the new buffers'
# input and output nets). Existing cells keep their places.
proc rehang_new_registers {leaves_report report_file} {
  global tap_slew_limit clock_cluster_diameter tap_trim_buffers
  global rehang_extraction_margin rehang_spare_slew rehang_spare_loads
  set block [ord::get_db_block]
  set trial_limit [expr {$tap_slew_limit - $rehang_extraction_margin}]

  # Read the new registers
  set channel [open $leaves_report]
  gets $channel
  set registers {}
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] >= 3} {
      lappend registers [lindex $fields 0]
    }
  }
  close $channel
  if {[llength $registers] == 0} {
    error "rehang: $leaves_report lists no register"
  }
  set window [rehang_window $registers]
  puts [format "Top registers on clk arrive from %.1f to %.1f ps" {*}$window]

  # Group the pins over the limit by leaf
  set groups {}
  set before {}
  foreach name $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "rehang: no register $name"
    }
    set iterm [$inst findITerm CLK]
    set slew [rehang_pin_slew $iterm]
    dict set before $name [list [[$iterm getNet] getName] $slew [clock_arrival [sta_pin $iterm]]]
    if {$slew > $tap_slew_limit} {
      dict lappend groups [[$iterm getNet] getName] $iterm
    }
  }
  puts "[dict size $groups] leaves carry new registers over $tap_slew_limit ps"

  set added {}
  set changed {}
  set plain [rehang_plain_leaves]
  dict for {leaf_name iterms} $groups {
    set leaf [$block findNet $leaf_name]
    set port [rehang_clock_port $leaf]
    lassign [rehang_centre $iterms] x y
    set leaf_before [rehang_net_slew $leaf]
    set others [lmap iterm [rehang_loads $leaf] {expr {$iterm in $iterms ? [continue] : $iterm}}]
    set arrival [rehang_mean_arrival [expr {[llength $others] > 0 ? $others : $iterms}]]
    set driver [cell_driver $leaf]
    set insertion [expr {$arrival - [clock_arrival [sta_pin [$driver findITerm A]]]}]

    # Try the leaves with spare drive, nearest driver first
    set candidates {}
    foreach net $plain {
      if {$net eq $leaf || [dict exists $groups [$net getName]] || [rehang_clock_port $net] ne $port
          || [llength [rehang_loads $net]] > $rehang_spare_loads || [rehang_net_slew $net] > $rehang_spare_slew} {
        continue
      }
      lassign [inst_centre [cell_driver $net]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= $clock_cluster_diameter} {
        lappend candidates [list $net $distance]
      }
    }
    set target ""
    foreach candidate [lsort -real -index 1 $candidates] {
      set net [lindex $candidate 0]
      move_pins $iterms $net
      rehang_refresh [list $leaf $net]
      set fault [rehang_judge $iterms $net $rehang_spare_slew $window $arrival]
      if {$fault eq ""} {
        set target $net
        lappend changed $leaf $net
        break
      }
      puts "  [$net getName] refused: $fault"
      move_pins $iterms $leaf
      rehang_refresh [list $leaf $net]
    }

    # Otherwise split the registers off behind a buffer of their own
    # It is placed with its driver's cell, and then takes the narrower size
    # whose delay from its input to the registers comes nearest the old leaf's.
    # The delay is compared, not the arrival, because the estimate of the
    # common input net stands in for its extracted wires in the trial.
    if {$target eq ""} {
      set input [[$driver findITerm A] getNet]
      set buffer [clock_buffer [$driver getName]_rehang [[$driver getMaster] getName] $input $x $y]
      rehang_legalize [list $buffer]
      set target [output_net $buffer]
      if {[$leaf getNonDefaultRule] ne "NULL"} {
        $target setNonDefaultRule [$leaf getNonDefaultRule]
      }
      move_pins $iterms $target
      set nets [list $input $leaf $target]
      set width [[$buffer getMaster] getWidth]
      set best ""
      foreach master [concat [list [$buffer getMaster]] [masters $tap_trim_buffers]] {
        if {[$master getWidth] > $width} {
          continue
        }
        $buffer swapMaster $master
        rehang_refresh $nets
        set start [clock_arrival [sta_pin [$buffer findITerm A]]]
        set error [expr {abs([rehang_mean_arrival $iterms] - $start - $insertion)}]
        if {[rehang_net_slew $target] <= $trial_limit && ($best eq "" || $error < [lindex $best 1])} {
          set best [list $master $error]
        }
      }
      if {$best eq ""} {
        error "rehang: no size of [$buffer getName] keeps the registers of $leaf_name within $trial_limit ps"
      }
      $buffer swapMaster [lindex $best 0]
      rehang_refresh $nets
      set arrival [expr {[clock_arrival [sta_pin [$buffer findITerm A]]] + $insertion}]
      set fault [rehang_judge $iterms $target $trial_limit $window $arrival]
      if {$fault ne ""} {
        error "rehang: the registers of $leaf_name behind [$buffer getName]: $fault"
      }
      lappend added $buffer
      lappend changed {*}$nets
    }
    puts [format "Moved %d registers from %s (%.1f ps) to %s; the old leaf now %.1f ps, the new %.1f ps, arrival %.1f ps (target %.1f ps)" \
      [llength $iterms] $leaf_name $leaf_before [$target getName] [rehang_net_slew $leaf] [rehang_net_slew $target] \
      [rehang_mean_arrival $iterms] $arrival]
  }

  # Write each moved register before and after
  set channel [open $report_file w]
  puts $channel [format "%-28s %-44s %7s %8s   %-44s %7s %8s" register "leaf before" slew arrival "leaf after" slew arrival]
  foreach name $registers {
    set iterm [[$block findInst $name] findITerm CLK]
    lassign [dict get $before $name] old_leaf old_slew old_time
    if {[[$iterm getNet] getName] ne $old_leaf} {
      puts $channel [format "%-28s %-44s %7.1f %8.1f   %-44s %7.1f %8.1f" $name $old_leaf $old_slew $old_time \
        [[$iterm getNet] getName] [rehang_pin_slew $iterm] [clock_arrival [sta_pin $iterm]]]
    }
  }
  puts $channel [format "window of the top registers %.1f to %.1f ps; %d buffers added, %d nets changed" \
    {*}$window [llength $added] [llength [lsort -unique $changed]]]
  close $channel
  return [list $added [lsort -unique $changed]]
}
