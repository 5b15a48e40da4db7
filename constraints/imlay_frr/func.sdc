# Top constraints, functional mode

# Core clock
set core_period 941
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB clock
set apb_period 5000
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Hold scan off
# Functional mode keeps scan_en low, so every flop captures D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set_load 10 [get_ports {apb_rdata* apb_ready apb_slverr}]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# Lane inputs
set_input_delay {*}$core_outside -max 380 [get_ports {lane*_in_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {lane*_in_*}]

# Lane outputs
set_output_delay {*}$core_outside -max 470 [get_ports {lane*_out_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {lane*_out_*}]

# Scan
# The limits give the scan ports a budget in shift only. Here each is timed from
# the clock edge of its chain, chains 0 to 35 on clk and chain 36 on apb_clk,
# and bounded below, so the partitions' scan pins keep a setup check.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_outside 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb_outside 0 [get_ports {scan_out[36]}]
# The chains shift no data in this mode, so one core period bounds the wires from the scan inputs.
set_max_delay $core_period -from [get_ports {scan_in*}]
# As above, to the scan outputs, counted from the launching clock pin. A partition's
# chain leaves its clock pin about 530 ps after the edge and then crosses up to 340 um
# to the west edge, which one period on top of the clock latency cannot hold.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out*}]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max 2250 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2250 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous inputs
# Time each from the edge of the domain that it enters, so that the bounds below have a start.
set_input_delay {*}$core_outside 0 [get_ports {port_status* rst_n}]
set_input_delay {*}$apb_outside 0 [get_ports apb_rst_n]

# Port status
# Every line is asynchronous and enters a two-flop synchronizer in the liveness monitor. Bound the
# wire to the first stage to one core period, so the synchronizer keeps its settling time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {port_status*}]
# Hold has no meaning for an asynchronous line.
set_false_path -hold -from [get_ports {port_status*}]

# Resets
# Both resets assert asynchronously and release through a reset synchronizer in their own domain,
# so only the wire to the synchronizer is bounded, to one period of that domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Removal has no meaning for an asynchronous reset that is released through a synchronizer.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, in the APB domain.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
# As rst_n, in the APB domain.
set_false_path -hold -from [get_ports apb_rst_n]

# Clock crossings
# Commands, status and reset state cross between clk and apb_clk through two-flop synchronizers,
# and staged data and counter captures cross as qualified data that is held while the handshake runs.
# One core period bounds each crossing below the two-flop latency, so the data settles before its
# qualifier is seen.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# As above, from the core to the APB domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
# As above, from the core to the APB domain.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
