# Top constraints, scan shift mode

# Core clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Hold scan on
# Shift mode holds scan_en high, so every flop captures its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The counter RAMs have a typical view only, so they take twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold the constant byte-count bits
# Every valid byte count is a multiple of 8, so each lane ties out_bytes[2:0] to
# zero and its timing view has no arc to them.
set_case_analysis 0 [get_pins {u_lane*/out_bytes[0] u_lane*/out_bytes[1] u_lane*/out_bytes[2]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_rdata* apb_ready apb_slverr scan_out*}]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Scan
# 40% of the shift period on each side. Chains 0 to 35 shift on clk and chain 36 on apb_clk.
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set scan_delay [expr {0.4 * $shift_period}]
set_input_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_delay [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside -max $scan_delay [get_ports {scan_in[36]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside -max $scan_delay [get_ports {scan_out[36]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[36]}]

# Lane and APB ports
# The limits give these ports a budget in the functional mode only, and they carry
# no test data in shift. Each is timed from the clock edge and bounded below, so
# the partitions' pins and the APB registers keep a setup check.
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$core_outside 0 [get_ports {lane*_in_*}]
set_output_delay {*}$core_outside 0 [get_ports {lane*_out_*}]
set_input_delay {*}$apb_outside 0 $apb_inputs
set_output_delay {*}$apb_outside 0 $apb_outputs
# One core period bounds the wires from the lane inputs, as in the functional mode.
set_max_delay 941 -from [get_ports {lane*_in_*}]
# As above, to the lane outputs.
set_max_delay 941 -to [get_ports {lane*_out_*}]
# The APB ports keep their functional budget of 2.25 ns as a bound.
set_max_delay 2250 -from $apb_inputs
# As above, to the APB outputs.
set_max_delay 2250 -to $apb_outputs

# Asynchronous inputs
# Time each from the edge of the domain that it enters, so that the bounds below have a start.
set_input_delay {*}$core_outside 0 [get_ports {port_status* rst_n}]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# Port status
# Every line is asynchronous and enters a two-flop synchronizer in the liveness monitor. The
# functional bound of one core period is kept, since the wire is the same in every mode.
set_max_delay 941 -ignore_clock_latency -from [get_ports {port_status*}]
# Hold has no meaning for an asynchronous line.
set_false_path -hold -from [get_ports {port_status*}]

# Resets
# Both resets assert asynchronously and release through a reset synchronizer in their own domain.
# The functional bounds are kept.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# Removal has no meaning for an asynchronous reset that is released through a synchronizer.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, in the APB domain.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# As rst_n, in the APB domain.
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
# The clocks stay asynchronous in shift and every chain stays in one domain, so the functional
# crossing bound of one core period is kept.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# As above, from the core to the APB domain.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# As above, from the core to the APB domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
