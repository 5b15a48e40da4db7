# Final stage (env CORNERS and FINAL_SOURCE; reads 5_2_route.odb or FINAL_SOURCE; writes 6_final.odb, .def, .v, .sdc, SPEF for SS, TT and FF, and reports/final_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
set source 5_2_route
if {[info exists ::env(FINAL_SOURCE)]} {
  set source $::env(FINAL_SOURCE)
}
load_database $source
set reports [file join $build_dir reports]

# Fill every row
filler_placement $fill_cells
check_placement -verbose

# Connect the supplies of every added cell
global_connect
require_connected_supplies

# Write the layout before extraction, which drops the router's patches
save_database 6_final
write_def [file join $build_dir 6_final.def]
set physical_only {}
foreach pattern {TAPCELL* FILLER* DECAP*} {
  foreach cell [get_lib_cells */$pattern] {
    lappend physical_only [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $build_dir 6_final.v]

# Extract the wires, with one rule set for every corner
# The kit has a single set of extraction rules, so the SPEF files of the slow,
# typical and fast views differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach name {SS TT FF} {
  write_spef [file join $build_dir 6_final_$name.spef]
  puts "Wrote [file join $build_dir 6_final_$name.spef]"
}
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name [file join $build_dir 6_final_$name.spef]
  } else {
    read_spef [file join $build_dir 6_final_$name.spef]
  }
}

# Write the mode's constraints as it is signed off
set ::clock_tree_built 1
read_constraints -keep_held
set_propagated_clock [all_clocks]
write_sdc -no_timestamp [file join $build_dir 6_final.sdc]

# Report slack and cells
set summary [file join $reports final_summary.txt]
file delete $summary
report_corner_slack $summary "routed, extracted, signed-off view"
report_cell_shares $summary "cells after routing"
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports final_setup_paths.txt]
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> [file join $reports final_setup_paths.txt]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports final_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.txt]
report_design_area
set file [open $summary]
puts [read $file]
close $file
