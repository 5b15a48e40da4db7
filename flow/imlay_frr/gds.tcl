# Top stream-out stage (reads 6_final.def and the partition's GDS; writes 6_final.gds)

source $::env(SETTINGS)
source [file join flow scripts libraries.tcl]
set build_dir [file join $::env(BUILD) $design]
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}

# Merge the routed DEF with the cell layouts, leaving the partitions and RAMs empty
set top_only [file join $build_dir 6_final_top_only.gds]
set arguments [list --def [file join $build_dir 6_final.def] --top $design \
  --technology [file join $platform_dir KLayout asap7.lyt] --allow-empty $gds_allow_empty \
  --output $top_only]
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend arguments --lef [file normalize $file]
}
foreach file $cell_gds {
  lappend arguments --gds [file normalize $file]
}
exec $python [file join flow scripts stream.py] {*}$arguments >@ stdout 2>@ stderr

# Put the routed partition's layout into its four copies
exec $python flow/imlay_frr/merge_gds.py --top $design --input $top_only --block [file normalize $lane_gds] \
  --block-cell $lane_master --output [file join $build_dir 6_final.gds] >@ stdout 2>@ stderr
file delete $top_only
