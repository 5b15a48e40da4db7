# Lane settings

set design frr_lane
set rtl_files [concat [lsort [glob rtl/lane/*.sv]] rtl/common/frr_clock_gate.sv]
set rtl_parameters {USIDS 12}
set macro_masters {fakeram7_256x32 fakeram_256x128}
set sdc_files {func constraints/frr_lane/func.sdc shift constraints/frr_lane/shift.sdc}
set flow_mode func
# The scan enable is freed once its tree is built, so that repair sees it and the shift paths get hold repair.
set flow_free_inputs {scan_en}

# Synthesis
set vt_flavors {L R}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_delay_ps 941

# Floorplan
set core_utilization 0.54
set height_over_width 2.0
set core_margin 1.08
set tap_distance 25
set macro_halo 2.0

# Level scripts
set macro_script flow/frr_lane/macros.tcl
set pin_script flow/frr_lane/pins.tcl
set grid_script flow/frr_lane/grid.tcl

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Chains by clock: port, first chain and count
set scan_chains {clk 0 8}
set scan_avoid_last {}
set scan_skip {}
# Chains start and end at the north edge and snake through bands four rows (um) deep.
set scan_pin_edge north
set scan_band 1.08
set buffer_scan_inputs 0
set scan_report_style lines
set scan_enable_tree 1
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24

# Placement
set place_density 0.70
set signal_layers {M2 M6}
set clock_layers {M4 M6}

# Clock tree
# The platform models clock wires at 51 ohm/um, while the tree is routed on M4 to M6 (M5 has 19).
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R}
# Early leaves are slowed by weaker buffers to within the margin (ps) of the latest,
# as far as the slew limit (ps, slow corner) allows.
set leaf_trim_buffers {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R
  BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_R}
set leaf_trim_margin 4
set leaf_slew_limit 45
set memory_clock_pin clk
set memory_clock_buffers {BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set memory_drive_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
# A memory clock pin loads 25 fF, so its slew limit (ps, slow corner) stands apart from the leaves'.
set memory_slew_limit 60
# The memories are clocked this far (ps) ahead of the flops' mean, because their
# inputs need 50 ps of hold and the read path gains the time.
set memory_clock_lead 35
set memory_clock_window {30 40}
# Taps are chosen on placement estimates for a lead of their own and sized later
# on global-route parasitics. Chosen for 22 ps, the repair tables' taps were too
# late to reach 30 ps even with the strongest buffers, and chosen for 30 ps, the
# member table's tap still left it at 27.4 ps once routed, so taps are chosen for
# 40 ps. Weaker buffers can always take lead away.
set memory_placement_lead 40
# Sessions with both corners loaded read late arrivals, which give the memories
# about 4.5 ps more lead at SS than the midway arrivals of the clock reports.
set memory_late_offset 4.5
# Taps are tree nets that arrive this far (ps) ahead of the memory target, nearest first.
set memory_tap_gap {25 140}
set memory_tap_trials 6

# Timing repair after the tree and at global route
# Margins in ps, and in percent for slew and capacitance
set setup_margin 10
set hold_margin 8
set route_hold_margin 12
set electrical_margin 20

# Routing
set routing_adjustment 0.25
set route_source 4_3_memory
set route_layer_rc {}
set route_supply_check 0
# Routing only the changed nets (global_route -start_incremental and -end_incremental)
# stopped here with GRT-0228, an edge usage of 65535 that is a counter wrapping below
# zero inside the router, so every net is routed afresh after each change.
set incremental_route 0
set route_sizing_script flow/scripts/memory_sizing.tcl

# Fill
set fill_cells {}
foreach flavor $vt_flavors {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}

# Stream-out
set gds_allow_empty {fakeram.*}
