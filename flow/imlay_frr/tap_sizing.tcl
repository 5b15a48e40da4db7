# Top clock tap sizing (sourced in the global route stage and in the routed ECO; swaps tap chain buffers)

# The taps were set on placement estimates, and on the extracted wires the RAMs led
# the top flops by up to 50 ps and the top flops trailed the partitions by up to
# 21 ps. Each chain is sized again here on the global route's wires, which detailed
# routing follows. Only sizes change, so no net is added or removed.
#
# tap_sizing_parasitics: "global" (the default) freezes the global route's estimate
# as SPEF; "extracted" keeps the routed wires' SPEF that the ECO has read.
# tap_sizing_kinds: the kinds of group to size, {top lane ram} by default.
source flow/imlay_frr/clock_taps.tcl
if {![info exists tap_sizing_parasitics]} {
  set tap_sizing_parasitics global
}
if {![info exists tap_sizing_kinds]} {
  set tap_sizing_kinds {top lane ram}
}

# Freeze the global route's parasitics as SPEF
# A swap between buffers with the same pins keeps a SPEF's parasitics, so each
# trial needs only a timing update.
if {$tap_sizing_parasitics eq "global"} {
  set sizing_spef [file join $build_dir tap_sizing.spef]
  estimate_parasitics -global_routing -spef_file $sizing_spef
  foreach name $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $name [file join $build_dir tap_sizing_$name.spef]
    } else {
      read_spef $sizing_spef
    }
  }
} elseif {$tap_sizing_parasitics ne "extracted"} {
  error "tap_sizing_parasitics is $tap_sizing_parasitics, not global or extracted"
}
sta::worst_slack_cmd max

# Late arrivals are the slow corner's in a session of several, and carry the
# constraints' late derate, so the partition latency and the offsets scale with it.
set late_derate 1.05

# Chains may also take the two largest clock buffers, since a few groups far from
# their source stayed over 15 ps late on the trim sizes alone. The RAM pins keep
# 5 ps of their slew limit for extraction.
set sizing_buffers [concat $tap_trim_buffers BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
set sizing_memory_slew_limit [expr {$memory_slew_limit - 5}]

# Return {mean worst_slew} of the late arrivals (ps) at the sinks below a group's tap
# A chain moves every sink below it alike, so after the first call the mean
# comes from a sample of sinks and the slew from the chain's own loads.
proc late_figures {group} {
  global figure_pins
  if {![dict exists $figure_pins $group]} {
    set sinks [lmap iterm [clock_sinks [tap_net $group]] {sta_pin $iterm}]
    set step [expr {max(1, [llength $sinks] / 12)}]
    set sample {}
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
      lappend sample [lindex $sinks $index]
    }
    set loads {}
    foreach inst [tap_chain $group] {
      foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [sta_pin $iterm]
        }
      }
    }
    set offset [expr {[mean_of [lmap pin $sinks {clock_late_arrival $pin}]] - [mean_of [lmap pin $sample {clock_late_arrival $pin}]]}]
    dict set figure_pins $group [list $sample $loads $offset]
  }
  lassign [dict get $figure_pins $group] sample loads offset
  set slew 0.0
  foreach pin $loads {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {[mean_of [lmap pin $sample {clock_late_arrival $pin}]] + $offset}] $slew]
}
set figure_pins {}

# Sort the taps by kind from their names
set sized_groups {}
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^clock_tap_(.+)$} [$net getName] -> group] || [regexp {_[0-9]+_out$} $group]} {
    continue
  }
  switch -glob $group {
    apb* {continue}
    ram_* {set kind ram}
    lane[0-3]* {set kind lane}
    default {set kind top}
  }
  if {$kind in $tap_sizing_kinds} {
    lappend sized_groups $group $kind
  }
}

# Set the targets from the partition pins
lassign [lane_latency SS] latency
set pins [lmap lane {0 1 2 3} {clock_late_arrival [get_pins u_lane$lane/clk]}]
set top_target [expr {[mean_of $pins] + $late_derate * ($latency + $top_clock_offset)}]
puts [format "Tap sizing: partition pins %s ps late, top target %.1f ps" \
  [join [lmap pin $pins {format %.1f $pin}] " "] $top_target]

# Size each chain buffer in turn for the mean nearest the target
# A RAM's drive buffer at its pin edge is sized too. A size that takes the
# chain's slew further over the limit is never chosen, and one that brings it
# back within the limit wins. Each trial costs a timing update, so a chain
# within 1 ps and within its slew limit stops.
proc sizing_cost {target mean slew slew_limit} {
  return [list [expr {max(0.0, $slew - $slew_limit)}] [expr {abs($target - $mean)}]]
}

# Slew over the limit by more than 1 ps counts first, then the distance to the target
proc cheaper {cost best} {
  lassign $cost excess error
  lassign $best best_excess best_error
  if {$excess > 1.0 || $best_excess > 1.0} {
    return [expr {$excess < $best_excess - 0.1 || (abs($excess - $best_excess) <= 0.1 && $error < $best_error)}]
  }
  return [expr {$error < $best_error}]
}

# Return the mean late arrival (ps) at every top flop on clk, as the clock report
# counts the RAMs' lead: the sinks below the top and lane groups' taps.
proc top_flop_mean {} {
  set times {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clock_tap_(.+)$} [$net getName] -> group] || [regexp {_[0-9]+_out$} $group] \
        || [regexp {^(apb|ram_)} $group]} {
      continue
    }
    foreach iterm [clock_sinks $net] {
      lappend times [clock_late_arrival [sta_pin $iterm]]
    }
  }
  if {[llength $times] == 0} {
    error "no top flop below the taps"
  }
  return [mean_of $times]
}

# Size the top and partition groups first, then the RAMs against the top flops'
# measured mean, which lies a few ps off the target.
proc size_group {group kind target} {
  global sizing_buffers sizing_memory_slew_limit tap_slew_limit
  set candidates [masters $sizing_buffers]
  set slew_limit [expr {$kind eq "ram" ? $sizing_memory_slew_limit : $tap_slew_limit}]
  lassign [late_figures $group] before slew
  set best [sizing_cost $target $before $slew $slew_limit]
  foreach inst [tap_chain $group] {
    if {[lindex $best 0] == 0.0 && [lindex $best 1] < 1.0} {
      break
    }
    set best_master [$inst getMaster]
    foreach master $candidates {
      if {$master eq $best_master} {
        continue
      }
      $inst swapMaster $master
      set cost [sizing_cost $target {*}[late_figures $group] $slew_limit]
      if {[cheaper $cost $best]} {
        set best $cost
        set best_master $master
      }
    }
    $inst swapMaster $best_master
  }
  lassign [late_figures $group] after slew
  puts [format "Tap %-34s %-4s mean %.1f to %.1f ps (target %.1f), chain slew %.1f ps" \
    $group $kind $before $after $target $slew]
}

foreach {group kind} $sized_groups {
  switch $kind {
    top {size_group $group $kind $top_target}
    lane {size_group $group $kind [expr {[lindex $pins [string index $group 4]] + $late_derate * ($latency + $top_clock_offset)}]}
  }
}
set flop_mean [top_flop_mean]
puts [format "Top flops: mean late arrival %.1f ps (target %.1f)" $flop_mean $top_target]
foreach {group kind} $sized_groups {
  if {$kind eq "ram"} {
    size_group $group $kind [expr {$flop_mean - $late_derate * $memory_clock_lead}]
  }
}

foreach file [glob -nocomplain [file join $build_dir tap_sizing*.spef]] {
  file delete $file
}
