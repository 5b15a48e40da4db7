# Reset ECO logic stage

source [file join flow scripts load.tcl]
source [file join flow scripts eco_cells.tcl]
set_thread_count $threads
read_db $::env(START_ODB)
read_timing_views
set block [ord::get_db_block]
set reports [file join $build_dir reports]

# Start incremental global routing from the signed-off routes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental

source [file join flow imlay_frr_reset mends.tcl]
puts "Added [llength $eco_added] cells, [expr {[llength $eco_new_flops] / 2}] of them registers, and changed the D input of [llength $eco_changed] registers"

# Take out the filler cells, whose sites the new cells take; decap cells stay
remove_fillers
eco_place_added

# Hang each new register on the clock leaf of the register it follows
foreach {name beside} {
  {u_apb_regs.request_seen[0]_reg} request_reg
  {u_apb_regs.request_seen[1]_reg} request_reg
  u_command_engine.withdrawn_reg u_command_engine.request_sync_reg
} {
  puts "Clock of $name from [[eco_hang_clock $name $beside] getName], the leaf of $beside"
}

# Stitch the new registers into the chains of their clocks
eco_stitch [file join [file dirname $::env(START_ODB)] reports scan_chains.txt] [file join $reports scan_chains.txt]

eco_legalize
global_connect

# Give the touched nets new guides
set nets [eco_write_lists $reports]
eco_drop_wires $nets
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

save_database eco_1_logic
