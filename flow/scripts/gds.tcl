# Stream-out stage (reads 6_final.def; writes 6_final.gds)

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
set build_dir [file join $::env(BUILD) $design]

# Merge the routed DEF with the cell layouts
# The memories have no layout in the kit and stay empty cells, read as black boxes.
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set arguments [list --def [file join $build_dir 6_final.def] --top $design \
  --technology [file join $platform_dir KLayout asap7.lyt] --allow-empty $gds_allow_empty \
  --output [file join $build_dir 6_final.gds]]
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend arguments --lef [file normalize $file]
}
foreach file $cell_gds {
  lappend arguments --gds [file normalize $file]
}
exec $python [file join [file dirname [info script]] stream.py] {*}$arguments >@ stdout 2>@ stderr
