# Repair after the tree (env CORNERS; reads 4_1_cts.odb; writes 4_cts.odb and reports/cts_*.txt)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database 4_1_cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets then count from the flops' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set reports [file join $build_dir reports]
set summary [file join $reports cts_summary.txt]
file delete $summary
report_corner_slack $summary "before repair, freed inputs switching"

# Repair setup, then hold at every corner
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize
detailed_placement
check_placement -verbose
require_legal_macros

save_database 4_cts

# Report slack, first with the freed inputs switching, then as the mode is signed off
estimate_parasitics -placement
report_corner_slack $summary "after repair, freed inputs switching"
hold_freed_inputs
report_corner_slack $summary "after repair, signed-off view"
report_cell_shares $summary "cells after repair"
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports cts_setup_paths.txt]
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> [file join $reports cts_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports cts_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.txt]
set file [open $summary]
puts [read $file]
close $file
