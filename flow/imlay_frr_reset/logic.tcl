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

# Read the registers the mends start from (QN gives each register's complement)
set apb_reset_b [eco_pin_net apb_reset_n_reg QN]
set request_b [eco_pin_net request_reg QN]
set busy_sync_b [eco_pin_net u_apb_regs.engine_busy_sync_reg QN]
set acknowledge_sync_b [eco_pin_net u_apb_regs.acknowledge_sync_reg QN]
set wait_b [eco_pin_net u_apb_regs.wait_engine_reg QN]
set core_reset_b [eco_pin_net core_reset_n_reg QN]
set idle_b [eco_pin_net {u_command_engine.state[0]_reg} QN]
set request_sync_b [eco_pin_net u_command_engine.request_sync_reg QN]

# APB: keep the request of the last two cycles
set seen0_b [eco_flop {u_apb_regs.request_seen[0]_reg} apb_clk]
set seen1_b [eco_flop {u_apb_regs.request_seen[1]_reg} apb_clk]
eco_flop_d {u_apb_regs.request_seen[0]_reg} [eco_gate request INVx1_ASAP7_75t_R [list A $request_b]]
eco_flop_d {u_apb_regs.request_seen[1]_reg} [eco_gate request_seen0 INVx1_ASAP7_75t_R [list A $seen0_b]]

# APB: load a recent request into the busy flag during a reset, and hold it after
# The old next state, (busy | acknowledge) & (in reset | flag), stays as one term.
set recent [eco_gate request_recent NAND3x1_ASAP7_75t_R [list A $request_b B $seen0_b C $seen1_b]]
set apb_reset_n [eco_gate apb_reset_n INVx1_ASAP7_75t_R [list A $apb_reset_b]]
set wait_hold [eco_gate wait_hold NAND2x1_ASAP7_75t_R [list A $apb_reset_n B $wait_b]]
set old [eco_pin_net u_apb_regs.wait_engine_reg D]
eco_move_d u_apb_regs.wait_engine_reg [eco_gate wait_engine_next AO21x1_ASAP7_75t_R \
  [list A1 $recent A2 $wait_hold B $old]]

# Core: mark a command whose request fell before it finished
set withdrawn_b [eco_flop u_command_engine.withdrawn_reg clk]
set idle [eco_gate idle INVx1_ASAP7_75t_R [list A $idle_b]]
set request_sync [eco_gate request_sync INVx1_ASAP7_75t_R [list A $request_sync_b]]
set still_up [eco_gate request_still_up AND2x2_ASAP7_75t_R [list A $withdrawn_b B $request_sync]]
eco_flop_d u_command_engine.withdrawn_reg [eco_gate withdrawn_next NOR3x1_ASAP7_75t_R \
  [list A $core_reset_b B $idle C $still_up]]

# Core: every reader of the synchronized request takes it as low once withdrawn
set live_b [eco_gate request_live_b NAND2x1_ASAP7_75t_R [list A $request_sync B $withdrawn_b]]
puts "Moved [eco_move_loads $request_sync_b $live_b] loads of the synchronized request behind the withdrawal"

# Counters: hold the event register in reset through the lane's reset too
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_reset_b [eco_pin_net u_boundary${lane}.lane_reset_n_reg QN]
  set old [eco_pin_net u_counters${lane}.event_valid_reg D]
  set old_b [eco_gate "event_valid${lane}_b" INVx1_ASAP7_75t_R [list A $old]]
  eco_move_d u_counters${lane}.event_valid_reg [eco_gate "event_valid${lane}_next" NOR2x1_ASAP7_75t_R \
    [list A $old_b B $lane_reset_b]]
}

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
