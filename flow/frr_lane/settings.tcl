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
set scan_enable_buffer BUFx4f_ASAP7_75t_L
set scan_enable_fanout 24

# Placement
set place_density 0.70
set signal_layers {M2 M6}
set clock_layers {M4 M6}
