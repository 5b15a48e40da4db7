# Lane routed ECO memory clock step

# Aim each memory above the lead's centre
# The full route after the ECO moves the memory arrivals by a few ps, and the trim
# stage after it slows a chain by threshold swaps, which need no new wires, so the
# chains start 4 ps high.
set eco_lead [expr {$memory_clock_lead + 4}]

# Update all timing once, since a single pin's arrival on routed parasitics has crashed the timer
sta::worst_slack_cmd max

proc flop_mean_late {} {
  set flops [lindex [clock_sink_arrivals clock_late_arrival] 0]
  return [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
}

# Size each memory's tap and drive buffers on the extracted wires
# A swap between buffers with the same pins keeps the extracted parasitics.
set mean [flop_mean_late]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory_pin [get_pins [$inst getName]/$memory_clock_pin]
  set drive [net_driver [[$inst findITerm $memory_clock_pin] getNet]]
  set tap [net_driver [[$drive findITerm A] getNet]]
  set before [expr {$mean - [clock_late_arrival $memory_pin]}]
  set best_error ""
  foreach drive_master [masters $memory_drive_buffers] {
    $drive swapMaster $drive_master
    foreach tap_master [masters $memory_clock_buffers] {
      $tap swapMaster $tap_master
      set lead [expr {$mean - [clock_late_arrival $memory_pin]}]
      set error [expr {abs($lead - $eco_lead)}]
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
  puts [format "ECO sized %s as %s and %s as %s: lead %.1f ps before, %.1f ps after (aim %.1f)" \
    [$tap getName] [$tap_master getName] [$drive getName] [$drive_master getName] \
    $before [expr {$mean - [clock_late_arrival $memory_pin]}] $eco_lead]
}
