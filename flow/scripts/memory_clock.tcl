# Memory clock sizing stage (env CORNERS; reads 4_cts.odb; writes 4_3_memory.odb)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database 4_cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route globally for the parasitics of the long memory clock wires
# Placement estimates read them about 15 ps slow. These routes only serve the
# sizing, and the global route stage routes again.
pin_access
global_route

# Size the memory clock buffers
source [file join [file dirname [info script]] memory_sizing.tcl]

# Legalize the resized buffers
detailed_placement
check_placement -verbose

save_database 4_3_memory
