# Global route stage (env CORNERS; reads the route_source database; writes 5_1_grt.odb and reports/grt_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database $route_source
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set reports [file join $build_dir reports]

# Set the resistance of layers the platform leaves without one
foreach {layer resistance capacitance} $route_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# Connect the supplies of the tree and repair buffers, and check the grid
if {$route_supply_check} {
  global_connect
  require_connected_supplies
}

# Route globally
pin_access
global_route -congestion_report_file [file join $reports grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
set summary [file join $reports grt_summary.txt]
file delete $summary
report_corner_slack $summary "after global route, freed inputs switching"

# Begin a change, routing only the nets it touches where incremental_route is set
proc start_change {} {
  global incremental_route
  if {$incremental_route} {
    global_route -start_incremental
  }
}

# Legalize the changed cells and route the design again
proc route_change {congestion_report} {
  global incremental_route
  detailed_placement
  check_placement -verbose
  if {$incremental_route} {
    global_route -end_incremental -congestion_report_file $congestion_report
  } else {
    global_route -congestion_report_file $congestion_report -verbose
  }
}

# Repair at every corner on the routed wires
start_change
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $route_hold_margin -verbose
route_change [file join $reports grt_congestion_repaired.rpt]

# Size the clock taps once more on the routes that detailed routing follows
# Repair does not follow, since it failed on the parasitics that sizing reads
# (EST-0104). The routed ECO repairs hold on the extracted wires instead.
start_change
source $route_sizing_script
route_change [file join $reports grt_congestion_sized.rpt]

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

# Connect the supplies of the cells added here, and check the grid
if {$route_supply_check} {
  global_connect
  require_connected_supplies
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
