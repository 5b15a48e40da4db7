# Global placement stage (reads 2_5_grid.odb; writes 3_1_global.odb)

source [file join [file dirname [info script]] load.tcl]
load_database 2_5_grid
read_constraints -keep_held
require_constrained
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

save_database 3_1_global
