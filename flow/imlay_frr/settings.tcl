# Top settings

set design imlay_frr
set rtl_files [concat [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/top/*.sv]]]
set rtl_parameters {}
# Each lane has its own boundary registers at its clock leaf, and the liveness monitor its own
# start flop: synthesis would otherwise merge the monitor's flop, which loads the same reset, into
# one lane's reset register, placed by the monitor far from that lane.
set keep_registers {u_boundary* u_liveness_monitor.started}
set macro_masters {fakeregfile_64x64}
set sdc_files {func constraints/imlay_frr/func.sdc shift constraints/imlay_frr/shift.sdc}
set flow_mode func
# The scan enable is left free in the flow, so that its tree is buffered and the shift paths get hold repair.
set flow_free_inputs {scan_en}
set threads 4

# Lane partition views
# The top reads the lane as a black box from its abstract and per-corner Liberty.
# LANE_VIEWS points at another folder with the same three files.
set lane_views build/frr_lane
if {[info exists ::env(LANE_VIEWS)] && $::env(LANE_VIEWS) ne ""} {
  set lane_views $::env(LANE_VIEWS)
}
set lane_master frr_lane
set extra_lefs [list [file join $lane_views frr_lane.lef]]
set extra_liberty(SS) [list [file join $lane_views frr_lane_slow.lib]]
set extra_liberty(FF) [list [file join $lane_views frr_lane_fast.lib]]
set extra_liberty(TT) [list [file join $lane_views frr_lane_typical.lib]]

# Synthesis
set vt_flavors {L R}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_delay_ps 941
# The counter adders sit between the counter RAMs' read data (240 ps with derate)
# and their write data.
set fast_logic {frr_counter_adder.sv}

# Scan
set scan_enable_port scan_en
# Reset synchronizer flops keep their asynchronous reset, which no scan flop has.
set scan_skip {u_core_reset_sync.* core_reset_sync_n_reg u_apb_reset_sync.* apb_reset_sync_n_reg}
set scan_in_port scan_in
set scan_out_port scan_out
# Chains by clock: port, first chain and count. Chains 0 to 31 run through the partitions.
set scan_chains {clk 32 4 apb_clk 36 1}
# A chain may not end on a synchronizer's first stage.
set scan_avoid_last {*_sync.stage1*}
# Chains start and end at the west edge and snake through columns this wide (um).
set scan_pin_edge west
set scan_band 2.16
# A scan input that synthesis left unread gets its own port buffer at stitching.
set buffer_scan_inputs 1
set scan_report_style table
# Repair buffers the scan enable under max_fanout, so stitching builds no tree.
set scan_enable_tree 0

# Floorplan
set site_name asap7sc7p5t
set core_margin 1.08
set x_step 0.432
set y_step 2.16
set lane_channel_max 12.0
set arm_edge_margin 6.048
# A lane's 864 output buffers fill about four rows under its partition, and the
# rest of the south strip leaves room for spreading, taps and the pin escape.
set south_strip 6.48
# The north channel carries 331 broadcast and table-write bits east and 75 event
# bits west over lanes 1 to 3, on M4 and M6 at about half their 36 tracks per um.
set north_channel 21.6
set west_utilization 0.55
set west_ram_clearance 6.48
set macro_halo 2.0
# Rows between two facing counter RAMs, for the adders and forwarding muxes
set ram_logic_width 8.64
set tap_distance 25

# Pins
set pin_depth 0.24
set corner_clearance 1.08
set lane0_input_layer M4
set lane0_input_tracks 3
set lane_input_layer M5
set lane_input_tracks 4
set lane_output_layer M5
set lane_output_tracks 2
set west_layer M4
set west_tracks 3

# Power grid
# Each rail has a 1.6 um M8 and M9 strap every 5.4 um. At 10.8 um the mesh
# alone gave about 1.9% of drop at the counter RAMs, which draw about 10 mA each.
set mesh_width 1.6
set mesh_pitch 5.4

# Bumps
# A bump every 6 straps is a 32.4 um step per rail, within the 40 um that the
# west arm's density asks for. A finer step would make the VDD and VSS pads touch.
set bump_pitch_max 40.0
set bump_straps 6
set bump_pad 16.0

# Placement
set place_density 0.60
# A fanout limit makes repair build trees, not chains, on the scan enable.
set max_fanout 24
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set port_buffer BUFx4_ASAP7_75t_L
# Margins in ps, and in percent for slew and capacitance
set setup_margin 10
set hold_margin 10
set route_hold_margin 12
# At 20% two long table-write wires came out 6% over the slew limit once extracted.
set electrical_margin 30

# Routing
set routing_adjustment 0.25
set route_source 4_cts
# The platform leaves M8 and M9 without a resistance, which stops any analysis of
# the grid, so they get one (layer, resistance, capacitance) before the supplies are checked.
set route_layer_rc {M8 8.4e-3 0.147 M9 8.9e-3 0.147}
set route_supply_check 1
set incremental_route 1
set route_sizing_script flow/imlay_frr/tap_sizing.tcl

# Clock tree
# The platform models clock wires at 51 ohm/um, while the tree is routed on M4 to M7 (M5 has 19).
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
# Longest trunk and H-tree segment (um), and the leaf buffers' height above the partition pins
set clock_segment 50.0
set leaf_gap 3.0
# Tap chains start with a buffer every tap_segment um, grow or shrink by whole buffers
# and are then trimmed by size, as far as the sinks' slew limit (ps, slow corner) allows.
set tap_chain_buffer BUFx4f_ASAP7_75t_L
# Largest span (um) of the sinks on one leaf net
set clock_cluster_diameter 30
set tap_segment 20.0
set tap_trim_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
  BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R}
set tap_slew_limit 45
# Tap chains lose more of their delay from SS to FF than the partition's own tree
# (0.57 against 0.62 of it), so the top's registers are set this far (ps) late at SS
# to split the difference to the partitions' flops between the corners.
set top_clock_offset 6
# The counter RAMs are clocked this far (ps) ahead of the top flops' mean,
# because their inputs need 50 ps of hold.
set memory_clock_lead 35
# A RAM clock pin loads 25 fF, so its slew limit (ps, slow corner) stands apart,
# and each RAM's two pins are driven by a strong buffer at its pin edge.
set memory_slew_limit 60
set memory_drive_buffer BUFx12f_ASAP7_75t_L

# Fill
set fill_cells {}
foreach flavor $vt_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}

# Stream-out
# The partition's own layout is merged in afterwards, and the RAMs have none in the kit.
set gds_allow_empty {fakeregfile.*|fakeram.*|frr_lane}
set lane_gds [file join $lane_views 6_final.gds]

# Level scripts
set macro_script flow/imlay_frr/macros.tcl
set pin_script flow/imlay_frr/pins.tcl
set grid_script flow/imlay_frr/grid.tcl
