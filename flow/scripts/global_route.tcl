# Global route stage (env CORNERS; reads 4_cts.odb; writes 5_1_grt.odb and reports/grt_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database 4_cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports [file join $build_dir reports]

# Route globally
pin_access
global_route -congestion_report_file [file join $reports grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
set summary [file join $reports grt_summary.txt]
file delete $summary
report_corner_slack $summary "after global route, freed inputs switching"

# Repair on the routed wires at every corner, and route the changed nets again
global_route -start_incremental

# Size each memory tap buffer again on the routed wires
# Placement estimates put the long tap wires up to 20 ps off. Leads are read from
# late arrivals, because midway arrivals would mix the corners in this session.
# A full timing update goes ahead of each reading, since a single pin's arrival
# on routed parasitics has crashed the timer.
if {[info exists memory_clock_lead]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set memory_pin [get_pins [$inst getName]/$memory_clock_pin]
    set drive [net_driver [[$inst findITerm $memory_clock_pin] getNet]]
    set tap [net_driver [[$drive findITerm A] getNet]]
    set best_error ""
    foreach master [masters $memory_clock_buffers] {
      $tap swapMaster $master
      estimate_parasitics -global_routing
      sta::worst_slack_cmd max
      lassign [clock_sink_arrivals clock_late_arrival] flops
      set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
      set lead [expr {$mean - [clock_late_arrival $memory_pin]}]
      set error [expr {abs($lead - $memory_clock_lead)}]
      if {$best_error eq "" || $error < $best_error} {
        set best_error $error
        set best [list $master $lead]
      }
    }
    lassign $best master lead
    $tap swapMaster $master
    puts [format "Sized %s as %s, %s leads by %.1f ps" [$tap getName] [$master getName] [$inst getName] $lead]
  }
  estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports grt_congestion_repaired.rpt]
check_placement -verbose

# Check antennas, and repair any
# The ASAP7 technology LEF has no antenna rules, so the check finds nothing there.
set antenna_nets [check_antennas -report_file [file join $reports grt_antennas.txt]]
puts "Antenna check after global route: $antenna_nets nets"
if {$antenna_nets > 0} {
  repair_antennas
  check_placement -verbose
  set antenna_nets [check_antennas -report_file [file join $reports grt_antennas.txt]]
  if {$antenna_nets > 0} {
    error "$antenna_nets nets still break antenna rules"
  }
}

save_database 5_1_grt

# Report slack, first with the freed inputs switching, then as the mode is signed off
estimate_parasitics -global_routing
report_corner_slack $summary "after repair, freed inputs switching"
hold_freed_inputs
report_corner_slack $summary "after repair, signed-off view"
report_cell_shares $summary "cells after repair"
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports grt_setup_paths.txt]
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> [file join $reports grt_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports grt_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports grt_electrical.txt]
set file [open $summary]
puts [read $file]
close $file
