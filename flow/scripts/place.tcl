# Placement stage (reads 3_2_scan.odb; writes 3_3_place.odb and reports/place_*.txt)

source [file join [file dirname [info script]] load.tcl]
load_database 3_2_scan
read_constraints
require_constrained
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_macros

save_database 3_3_place

# Report slack in ns, first with the freed inputs switching, then as the mode is signed off
estimate_parasitics -placement
set reports [file join $build_dir reports]
set summary [open [file join $reports place_summary.txt] w]
proc summarize {file view} {
  puts $file "$view"
  foreach {name side} {setup max hold min} {
    puts $file [format "  %s worst %.3f total %.3f" $name \
      [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
  }
}
summarize $summary "flow view, freed inputs switching"
hold_freed_inputs
summarize $summary "signed-off view"
close $summary

report_design_area
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports place_setup_paths.txt]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 >> [file join $reports place_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports place_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]
report_cell_usage -file [file join $reports place_cells.txt]
set file [open [file join $reports place_summary.txt]]
puts [read $file]
close $file
