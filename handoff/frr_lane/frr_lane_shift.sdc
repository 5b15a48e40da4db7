# Lane constraints, scan shift mode

# Core clock
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan on
# Shift mode keeps scan_en high, so every flop captures SI and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
# Timing views leave the drivers out, because write_timing_model would count them into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan
# The chip's scan ports take 40% of the shift period outside the chip, and the top's wire from
# them comes on top, so the chains leave 45% of the period outside the lane.
set scan_delay [expr {0.45 * $clock_period}]
set_input_delay {*}$outside -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Lane inputs
# Functional ports keep their budgets, because the scan flops still check D and the memories stay timed.
set lane_input_delay 510
set_input_delay {*}$outside -max $lane_input_delay [get_ports {in_valid in_header* in_group* in_length*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_header* in_group* in_length*}]

# Liveness, table writes and reset
set top_register_delay 300
set_input_delay {*}$outside -max $top_register_delay [get_ports {live_vector* tw_valid tw_target* tw_address* tw_data* rst_n}]
set_input_delay {*}$outside -min 20 [get_ports {live_vector* tw_valid tw_target* tw_address* tw_data* rst_n}]

# Lane outputs
set lane_output_delay 520
set_output_delay {*}$outside -max $lane_output_delay [get_ports {out_*}]
set_output_delay {*}$outside -min 0 [get_ports {out_*}]

# Repair events and write completion
set counter_delay 600
set_output_delay {*}$outside -max $counter_delay [get_ports {rep_* tw_done}]
set_output_delay {*}$outside -min -40 [get_ports {rep_* tw_done}]
