# Top global placement stage (reads 2_5_grid.odb; writes 3_1_global.odb)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_database 2_5_grid
read_constraints
require_constrained
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Buffer the ports
# A partition drives each lane output and reads each lane input, so without
# these the ports would hang on partition pins. The placer then puts the output
# buffers in the south strip and the lane 1 to 3 input buffers in the north
# channel, between the port and its partition pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Place and connect the new buffers' supplies
global_placement -timing_driven -routability_driven -density $place_density
global_connect

save_database 3_1_global
