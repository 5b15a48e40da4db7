# Top placement stage (reads 3_2_scan.odb; writes 3_3_place.odb and reports/place_*.txt)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_database 3_2_scan
read_constraints
require_constrained
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup
# The counters' read, add and write share one cycle with the register file's
# clock-to-output, which synthesis does not see, so they leave synthesis short.
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros

# Connect the supplies of the port, repair and tie cells added since the grid
global_connect
require_connected_supplies

save_database 3_3_place

# Report timing at the slow corner
estimate_parasitics -placement
set reports [file join $build_dir reports]
set summary [file join $reports place_summary.txt]
report_worst_slack -max > $summary
report_tns >> $summary
report_worst_slack -min >> $summary
report_tns -min >> $summary
report_design_area >> $summary
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports place_setup_paths.txt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> [file join $reports place_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports place_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]
report_cell_usage -file [file join $reports place_cells.txt]
puts [read [open $summary]]
