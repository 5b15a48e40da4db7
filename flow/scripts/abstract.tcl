# Abstract stage (env CORNER SS or FF, optional VIEW_SOURCE; writes DESIGN_slow.lib or DESIGN_fast.lib, and DESIGN.lef at SS)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]

# Read the placed database, or a routed one with its extracted wires
set source 3_3_place
if {[info exists ::env(VIEW_SOURCE)] && $::env(VIEW_SOURCE) ne ""} {
  set source $::env(VIEW_SOURCE)
}
set routed [expr {$source ne "3_3_place"}]
load_database $source
if {$routed} {
  read_spef [file join $build_dir ${source}_$corner.spef]
  set ::clock_tree_built 1
}

# Read the constraints without drivers or derates
# The top applies its own derates to the block's arcs, so none are counted in here.
set ::timing_view 1
read_constraints -keep_held
require_constrained
if {$routed} {
  set_propagated_clock [all_clocks]
  set clock_report [file join $build_dir reports views_clock_$corner.txt]
  file delete $clock_report
  report_clock_arrivals $clock_report "$source, $corner, extracted, with derates"
  unset_timing_derate
  report_clock_arrivals $clock_report "$source, $corner, extracted, as the view is written"
  set file [open $clock_report]
  puts [read $file]
  close $file
} else {
  unset_timing_derate
  estimate_parasitics -placement
}

# Write the timing view of this corner alone
set role [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${design}_$role -cell_name $design [file join $build_dir ${design}_$role.lib]
puts "Wrote [file join $build_dir ${design}_$role.lib]"

# Write the layout abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
  puts "Wrote [file join $build_dir $design.lef]"
}
