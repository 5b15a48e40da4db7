# Timing, clock and area figures

# Return the clock arrival (ps, midway between early and late) at a pin of the session's corner
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Return the late clock arrival (ps) at a pin, the slow corner's when several are loaded
proc clock_late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Return the masters of the given names
proc masters {names} {
  set found {}
  foreach name $names {
    lappend found [[ord::get_db] findMaster $name]
  }
  return $found
}

# Return the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Return {flops memories}: dicts of clock pin name to arrival, clock gates left out
proc clock_sink_arrivals {{measure clock_arrival}} {
  set flops {}
  set memories {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set name [get_full_name $pin]
    if {[$master isBlock]} {
      dict set memories $name [$measure $pin]
    } else {
      dict set flops $name [$measure $pin]
    }
  }
  return [list $flops $memories]
}

# Write the insertion, flop skew and memory lead of the session's corner, and return the flop mean
proc report_clock_arrivals {file label} {
  lassign [clock_sink_arrivals] flops memories
  set times [dict values $flops]
  if {[llength $times] == 0} {
    error "no flop clock pin has a clock arrival"
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set channel [open $file a]
  puts $channel "$label"
  puts $channel [format "  flops %d insertion min %.1f max %.1f mean %.1f skew %.1f ps" \
    [llength $times] $least $most $mean [expr {$most - $least}]]
  dict for {name time} $memories {
    puts $channel [format "  memory %s insertion %.1f lead %.1f ps" $name $time [expr {$mean - $time}]]
  }
  close $channel
  return $mean
}

# Write worst and total slack (ns) of each corner in the session
proc report_corner_slack {file label} {
  global corners
  set channel [open $file a]
  puts $channel "$label"
  foreach name $corners {
    set scene [sta::find_scene $name]
    if {[llength $corners] == 1} {
      set scene [lindex [sta::scenes] 0]
    }
    foreach {check side} {setup max hold min} {
      puts $channel [format "  %s %s worst %.3f total %.3f" $name $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
    }
  }
  close $channel
}

# Write the cell area, the hold buffers' share of it and the threshold flavours' shares of the cells
# Cell area leaves out macros, taps, fill and decap cells.
proc report_cell_shares {file label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  set hold_area 0.0
  set count 0
  set flavors {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    incr count
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
    dict incr flavors $flavor
  }
  set channel [open $file a]
  puts $channel "$label"
  puts $channel [format "  cells %d area %.1f um2, hold buffers %.1f um2 (%.2f%%)" \
    $count $area $hold_area [expr {100.0 * $hold_area / $area}]]
  dict for {flavor number} $flavors {
    puts $channel [format "  flavor %s %d cells (%.2f%%)" $flavor $number [expr {100.0 * $number / $count}]]
  }
  close $channel
}

# Return the same cell in the other threshold flavor, which has the same footprint and pins
proc other_flavor {master} {
  set name [$master getName]
  if {[regsub {_L$} $name _R other] || [regsub {_R$} $name _L other]} {
    set found [[ord::get_db] findMaster $other]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}
