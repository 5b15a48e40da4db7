# Final stage (env CORNERS and FINAL_SOURCE; reads 5_2_route.odb or FINAL_SOURCE; writes 6_final.odb, .def, .v, .sdc, SPEF for SS, TT and FF, and reports/final_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

# Put the derates that name an object into a fixed order, in place.
# OpenSTA's write_sdc writes the derates of library cells (and of nets and
# instances) by walking maps keyed by the objects' addresses in memory, so
# their order depends on where the run happened to allocate the libraries:
# two builds of the same inputs wrote the memories' derates in either order.
# A stable sort on the object text fixes the order and keeps every line, so
# the file means the same: each macro's early and late derate stays written
# once for each corner library that holds a cell of that name, as written.
# Every other section of the file is written in port order or sorted by name.
proc order_object_derates {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set first -1
  set last -1
  set index 0
  foreach line $lines {
    if {[regexp {^set_timing_derate .* \[get_[a-z_]+ } $line]} {
      if {$first >= 0 && $last != $index - 1} {
        error "order_object_derates: the object derates of $path are not one block"
      }
      if {$first < 0} {
        set first $index
      }
      set last $index
    }
    incr index
  }
  if {$first < 0} {
    return
  }
  set keyed {}
  foreach line [lrange $lines $first $last] {
    lappend keyed [list [string range $line [string first " \[get_" $line] end] $line]
  }
  set ordered {}
  # lsort is a merge sort, which keeps the written order of equal keys.
  foreach pair [lsort -index 0 $keyed] {
    lappend ordered [lindex $pair 1]
  }
  set lines [lreplace $lines $first $last {*}$ordered]
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
  puts "Ordered [llength $ordered] object derates in $path"
}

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
order_object_derates [file join $build_dir 6_final.sdc]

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
