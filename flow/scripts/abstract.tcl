# Abstract stage (env CORNER SS or FF; reads 3_3_place.odb; writes DESIGN_slow.lib or DESIGN_fast.lib, and DESIGN.lef at SS)

source [file join [file dirname [info script]] load.tcl]
load_database 3_3_place

# Read the constraints without drivers or derates
# The top applies its own derates to the block's arcs, so none are counted in here.
set ::timing_view 1
read_constraints -keep_held
require_constrained
unset_timing_derate
estimate_parasitics -placement

# Write the timing view of this corner alone
set role [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name ${design}_$role -cell_name $design [file join $build_dir ${design}_$role.lib]
puts "Wrote [file join $build_dir ${design}_$role.lib]"

# Write the layout abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $design.lef]
  puts "Wrote [file join $build_dir $design.lef]"
}
