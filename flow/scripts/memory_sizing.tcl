# Memory clock sizing (sourced in a routed session; swaps the memory clock buffers)

# Freeze the global route's parasitics as SPEF
# A swap between buffers with the same pins keeps a SPEF's parasitics, so each
# trial needs only a timing update. The estimator's own would be dropped. A session
# that has read extracted parasitics sets memory_sizing_extracted and keeps them.
if {![info exists memory_sizing_extracted]} {
  set sizing_spef [file join $build_dir memory_clock.spef]
  estimate_parasitics -global_routing -spef_file $sizing_spef
  foreach name $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $name [file join $build_dir memory_clock_$name.spef]
    } else {
      read_spef $sizing_spef
    }
  }
}

# Aim at the lead in late arrivals, which these sessions read
# A session may aim elsewhere by setting memory_sizing_lead.
if {![info exists memory_sizing_lead]} {
  set memory_sizing_lead [expr {$memory_clock_lead + $memory_late_offset}]
}

# Update all timing once, since a single pin's arrival on routed parasitics has crashed the timer
sta::worst_slack_cmd max

# Return {flop_mean {memory_pin lead ...}} from late arrivals, the slow corner's in a session of several
proc memory_leads {} {
  lassign [clock_sink_arrivals clock_late_arrival] flops memories
  set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
  set leads {}
  dict for {name time} $memories {
    dict set leads $name [expr {$mean - $time}]
  }
  return [list $mean $leads]
}

proc report_memory_leads {label} {
  lassign [memory_leads] mean leads
  puts [format "%s: flop mean late arrival %.1f ps" $label $mean]
  dict for {name lead} $leads {
    puts [format "  %s leads by %.1f ps" $name $lead]
  }
}
report_memory_leads "Before sizing"

# Size each memory's tap and drive buffers for its lead ahead of the flops
set mean [lindex [memory_leads] 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory_pin [get_pins [$inst getName]/$memory_clock_pin]
  set drive [net_driver [[$inst findITerm $memory_clock_pin] getNet]]
  set tap [net_driver [[$drive findITerm A] getNet]]
  set best_error ""
  foreach drive_master [masters $memory_drive_buffers] {
    $drive swapMaster $drive_master
    foreach tap_master [masters $memory_clock_buffers] {
      $tap swapMaster $tap_master
      set lead [expr {$mean - [clock_late_arrival $memory_pin]}]
      set error [expr {abs($lead - $memory_sizing_lead)}]
      set slew [get_property $memory_pin slew_max_rise]
      if {$slew <= $memory_slew_limit && ($best_error eq "" || $error < $best_error)} {
        set best_error $error
        set best [list $tap_master $drive_master]
      }
    }
  }
  if {$best_error eq ""} {
    error "no buffer sizes keep the slew at [$inst getName] within $memory_slew_limit ps"
  }
  lassign $best tap_master drive_master
  $tap swapMaster $tap_master
  $drive swapMaster $drive_master
  puts [format "Sized %s as %s and %s as %s" [$tap getName] [$tap_master getName] [$drive getName] [$drive_master getName]]
}
report_memory_leads "After sizing"

# Stop at a memory clocked outside its window, in late arrivals
# The routed ECO only reports, since the trim stage after it sets the final lead.
set least [expr {[lindex $memory_clock_window 0] + $memory_late_offset}]
set most [expr {[lindex $memory_clock_window 1] + $memory_late_offset}]
set faults 0
dict for {name lead} [lindex [memory_leads] 1] {
  if {$lead < $least || $lead > $most} {
    puts [format "Memory clock %s leads the flops by %.1f ps (late), outside %.1f to %.1f" $name $lead $least $most]
    incr faults
  }
}
if {$faults > 0 && ![info exists memory_sizing_extracted]} {
  error "$faults memory clocks lead the flops by less than $least or more than $most ps (late)"
}
if {$faults == 0} {
  puts "Every memory clock leads the flops by $least to $most ps (late)"
}

foreach file [glob -nocomplain [file join $build_dir memory_clock*.spef]] {
  file delete $file
}
