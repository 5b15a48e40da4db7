# Power grid stage (reads 2_4_pins.odb, runs the level's grid_script; writes 2_5_grid.odb)

source [file join [file dirname [info script]] load.tcl]
load_database 2_4_pins

source $grid_script
pdngen
require_connected_supplies

save_database 2_5_grid
