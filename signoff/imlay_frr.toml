# The bump array, written by the bumps stage, gives the power sources
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml"]
design = "designs/imlay_frr.json"

[vars]
lane_views = "build/frr_lane"

[files]
synth = "build/imlay_frr/1_synth.v"
odb = "build/imlay_frr/6_final.odb"
gds = "build/imlay_frr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imlay_frr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imlay_frr/shift.sdc"]

# Scan is swapped after floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the top's chains stitched after placement"

# Crossings between clk, apb_clk and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["port_status"]
to = ["u_liveness_monitor.u_status_sync.stage1[*]_reg"]
reason = "the port status lines are asynchronous outside pins, each with a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg", "core_reset_flag_reg", "engine_busy_reg"]
reason = "the command request and acknowledge, and each domain's reset and busy state, cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync_n_reg", "u_core_reset_sync.stage1_reg"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["apb_reset_sync_n_reg", "u_apb_reset_sync.stage1_reg"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["select_lane[*]_reg", "command_opcode[*]_reg", "table_lanes[*]_reg", "table_target[*]_reg",
  "table_data[*]_reg", "table_address[*]_reg", "select_port[*]_reg"]
reason = "the APB staging registers stay unchanged while a command is busy and are captured in clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["capture_bytes[*]_reg", "capture_live[*]_reg", "capture_packets[*]_reg"]
reason = "a counter read's snapshot is held in clk and read back on apb_clk once the synchronized acknowledge is seen"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs are held in the functional mode and feed only scan chains"

# Registers are 32-bit words
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every register is a 32-bit word at a word-aligned byte address, so the interface ignores address bits 1 and 0"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.v"]

[[macro]]
name = "frr_lane"
lef = "$lane_views/frr_lane.lef"
gds = "build/frr_lane/6_final.gds"
lib = { slow = "$lane_views/frr_lane_slow.lib", typical = "$lane_views/frr_lane_typical.lib", fast = "$lane_views/frr_lane_fast.lib" }

# Planted faults for the project's own checks across both levels
[[fault]]
name = "four_state_lane_valid"
patch = "tests/faults/lane_valid_no_reset.patch"
command = "scripts/four_state.sh rtl"
says = "FAIL four-state"

[[fault]]
name = "flat_timing_lane_inputs"
patch = "tests/faults/top_lane_input_delay.patch"
command = "env CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl"
says = "FAIL flat_timing: func at SS, setup"
needs = ["build/imlay_frr/6_final.v", "build/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

[[fault]]
name = "cell_figures_lane_cells"
build = "env GOOD_ODB=build/frr_lane/6_final.odb BAD_ODB=build/frr_lane/6_final.odb openroad -python -exit scripts/spoil_cells.py"
command = "env TOP_DIR=build/imlay_frr LANE_DIR=build/frr_lane openroad -python -exit scripts/cell_figures.py"
says = "FAIL cell_figures"
needs = ["build/imlay_frr/6_final.odb", "build/frr_lane/6_final.odb"]

[[fault]]
name = "budget_report_lane_inputs"
patch = "tests/faults/lane_input_budget.patch"
command = "env CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/budget_report.tcl"
says = "FAIL budget_report"
needs = ["build/imlay_frr/6_final.v", "build/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

# The view report then claims 400 ps of partition latency, which the extracted copies do not have
[[fault]]
name = "clock_report_view_latency"
build = '''awk '/as the view is written/ { view = 1 } view && /^ *flops/ && !done { sub(/mean [0-9.]+/, "mean 400.0"); done = 1 } { print }' build/frr_lane/reports/views_clock_SS.txt > build/frr_lane/reports/views_clock_SS.spoiled && mv build/frr_lane/reports/views_clock_SS.spoiled build/frr_lane/reports/views_clock_SS.txt'''
command = "env CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl"
says = "FAIL clock_report"
needs = ["build/imlay_frr/6_final.v", "build/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

# The top's IR run then puts 15 mV on the ground pins of lane 3
[[fault]]
name = "ir_levels_lane3_ground"
build = "python3 scripts/spoil_ir.py build/checks/ir_inputs/top"
command = "env TOP_SIGNOFF=build/checks/ir_inputs/top LANE_SIGNOFF=build/checks/ir_inputs/lane OUT_DIR=build/checks python3 scripts/ir_levels.py"
says = "FAIL ir_levels: over 2.0% across both levels: u_lane3 VSS"
needs = ["build/checks/ir_inputs/top/report.json", "build/checks/ir_inputs/top/ir/VDD.voltage.csv", "build/checks/ir_inputs/top/ir/VSS.voltage.csv", "build/checks/ir_inputs/lane/report.json", "build/checks/ir_inputs/lane/ir/VDD.voltage.csv", "build/checks/ir_inputs/lane/ir/VSS.voltage.csv"]

# The four liveness copies hold one value, so the bench cannot see a crossed bit: the wiring check must
[[fault]]
name = "boundary_live_bit_crossed"
patch = "tests/faults/live_bit_crossed.patch"
build = "make top-synth LANE_VIEWS=handoff/frr_lane"
command = "env NETLIST=build/imlay_frr/1_synth.v sta -no_init -no_splash -exit scripts/boundary_check.tcl"
says = "FAIL boundary_check"

# The packet count RAM then writes only on the sum gate's cycles
[[fault]]
name = "counter_ram_gated_clock"
patch = "tests/faults/counter_ram_gated_clock.patch"
fails = "bench"

# A carry that must pass byte-count bits 17 to 39 needs 2^40 bytes, which no bench run sends
[[fault]]
name = "counter_adder_carry"
patch = "tests/faults/counter_adder_carry.patch"
command = "make unit-test"
says = "counter adder: FAIL"

# Hand-off views kept in the repository (make handoff), against the ones just built
[[rebuilt]]
committed = "handoff/imlay_frr/imlay_frr_func.sdc"
built = "build/imlay_frr/6_final.sdc"
