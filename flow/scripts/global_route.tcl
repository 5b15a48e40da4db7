# Global route stage (env CORNERS; reads 4_cts.odb or route_source; writes 5_1_grt.odb and reports/grt_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
set source 4_cts
if {[info exists route_source]} {
  set source $route_source
}
load_database $source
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

# Repair at every corner on the routed wires, and route the repaired design again
# Routing only the changed nets (global_route -start_incremental and -end_incremental)
# stopped on the lane with GRT-0228, an edge usage of 65535 that is a counter wrapping
# below zero inside the router, so every net is routed afresh after each change.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $reports grt_congestion_repaired.rpt] -verbose

# Size the memory clock buffers once more on the routes that detailed routing follows
if {[info exists memory_clock_lead]} {
  source [file join [file dirname [info script]] memory_sizing.tcl]
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file [file join $reports grt_congestion_sized.rpt] -verbose
}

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
