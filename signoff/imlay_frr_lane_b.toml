# Lane revision B in the four partitions of the routed release 1.2 top, with the same limits and bump array
# The modes, crossings, scan and memory macros come from the common file of release 1.0's configuration.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-lane-b"
design = "designs/imlay_frr_lane_b.json"

[files]
synth = "build/top13/imlay_frr/1_synth.v"
odb = "build/top13/imlay_frr/6_final.odb"
gds = "build/top13/imlay_frr/6_final.gds"

# Revision B's partition views, counted at its own windowed run
[[macro]]
name = "frr_lane"
lef = "build/lane_b/frr_lane/frr_lane.lef"
gds = "build/lane_b/frr_lane/6_final.gds"
lib = { slow = "build/lane_b/frr_lane/frr_lane_slow.lib", typical = "build/lane_b/frr_lane/frr_lane_typical.lib", fast = "build/lane_b/frr_lane/frr_lane_fast.lib" }
report = "build/signoff/frr_lane-b/report.json"

# The drain's crossings
[[crossing]]
scheme = "synchroniser"
from = ["drain_valid_reg"]
reason = "the drain's valid flag crosses to apb_clk through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["drain_mask[*]_reg"]
reason = "The mask is read directly into the apb_rdata flops. The synchronized valid flag qualifies the read only while no drain command runs and no core reset is under way. A read at other times can meet a change and return a mix of old and new bits, as the interface allows, and the flops then have the access phase, a full apb_clk cycle, to settle before the APB master samples them."

# Throughput window of the workload run
# The bench is release 1.2's (build/top13/src/tb/imlay_frr_tb.sv, which
# revision B leaves unchanged). Its workload run logs "bench: workload traffic
# from edge 21636" (build/signoff/imlay_frr-lane-b/bench/run.test=workload.log,
# as build/signoff/imlay_frr-power/activity/run.log does for release 1.2).
# test_workload counts results at output edges 21636 + 11 - 1 + 128 = 21774 to
# 21774 + 160 x 64 - 1 = 32013. The bench's clk starts low for 0.470 ns and
# then runs 0.471 ns high and 0.470 ns low, so edge N rises at 0.470 + (N - 1)
# x 0.941 ns: edge 21774 at 20488.863 ns and edge 32014 at 30124.703 ns. Each
# end lies in the low phase before its edge, because the activity count takes a
# change at the window's start out and one at its end in. The window then
# holds the 10,240 cycles of edges 21774 to 32013 and the switching at those
# edges.
[power]
from_ns = 20488.8
to_ns = 30124.6

# The routed release 1.2 top
[frozen]
start = "build/power/imlay_frr/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the release 1.3 top is the routed release 1.2 top with revision B's views, whose pins, outline and abstract are release 1.0.1's, and a hold repair step that only adds buffers with every other cell locked"

# The windowed release 1.2 top drew 216.11 mW (study imlay_frr-power-window-study),
# less 13.4 mW: four lanes at four fifths of the repair tables' 4.2 mW.
[[goal]]
figure = "power_mw"
max = 202.7

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The bound was written after a trial repair on an earlier revision B, which
# added 3 buffers, from release 1.2's reports: up to three hold buffers for
# each endpoint under 5 ps of hold margin at FF in release 1.2's flat timing
# and budget reports. The flat run has no boundary endpoint there (its least
# boundary class is +10.0 ps) and two inside the top, both scan hops (+2.4 and
# +4.9 ps), which the repair step's 5 ps margin takes as well. The budget
# report has one row there, u_lane3 out_* at +1.8 ps. Its 861 pins (+1.8 to
# +3.9 ps) share one reference clock offset and keep at least 45 ps of hold
# slack at the chip outputs, so the repair step, which judges slack, does not
# see them. Fill is not counted.
[[goal]]
figure = "cells_added"
max = 9

# Hand-off views kept in the repository (make handoff), against the ones just built
[[rebuilt]]
committed = "handoff/imlay_frr_lane_b/imlay_frr_lane_b_func.sdc"
built = "build/top13/imlay_frr/6_final.sdc"

# Release 1.2's bench with a checker of each counter RAM clock's edges and of each repair table clock's edges
# A gate's enable can be wrong with every result right, so only this bench
# kills such mutants.
[[extra_bench]]
top = "imlay_frr_tb"
files = ["build/top13/src/tb/imlay_frr_tb.sv", "tests/ram_clock_checker.sv", "tests/repair_clock_checker.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=workload",
  "+test=repair,drain_broadcast",
  "+test=counters,drain_counters",
  "+test=carry,drain_liveness",
  "+test=long_counts",
  "+test=apb_reset_write,drain_apb_reset",
  "+test=apb_reset_read",
  "+test=core_reset_write,drain_core_reset,drain_short_core_reset",
  "+test=core_reset_read,drain_core_reset_command",
  "+test=core_reset_live",
  "+test=liveness",
  "+test=registers,drain_registers",
]

# Planted faults for the project's own checks on the release 1.3 top
[[fault]]
name = "lane_b_top_scan_shift_plain_flop"
build = "python3 scripts/spoil_scan_flop.py build/top13/imlay_frr/6_final.v build/top13/imlay_frr/6_final.v"
command = "env TOP_DIR=build/top13/imlay_frr LANE_DIR=build/lane_b/frr_lane SIM_DIR=build/top13/checks/scan_shift_imlay_frr python3 scripts/scan_shift.py imlay_frr"
says = "FAIL scan-shift: the top netlist has 1 flop that is no scan flop"
needs = ["build/top13/imlay_frr/6_final.v", "build/top13/imlay_frr/reports/scan_chains.txt", "build/lane_b/frr_lane/6_final.v", "build/lane_b/frr_lane/reports/scan_chains.txt"]

[[fault]]
name = "lane_b_top_four_state_drain_mask"
patch = "tests/faults/eco_drain_mask_no_reset.patch"
command = "make top13-src && root=$PWD && cd build/top13/src && env RTL_DIR=rtl BENCH=tb/four_state_tb.sv SIM_DIR=$root/build/top13/checks/four_state $root/scripts/four_state.sh rtl"
says = "FAIL four-state"

[[fault]]
name = "lane_b_top_flat_timing_lane_inputs"
patch = "tests/faults/top_lane_input_delay.patch"
command = "env TOP_DIR=build/top13/imlay_frr LANE_DIR=build/lane_b/frr_lane TOP_VARIANT=top13 OUT_DIR=build/top13/flat CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl"
says = "FAIL flat_timing: func at SS, setup"
needs = ["build/top13/imlay_frr/6_final.v", "build/top13/imlay_frr/6_final_SS.spef", "build/lane_b/frr_lane/6_final.v", "build/lane_b/frr_lane/6_final_SS.spef"]

# Revision B's view report then claims 400 ps of partition latency, which the extracted copies do not have
[[fault]]
name = "lane_b_top_clock_report_view_latency"
build = '''awk '/as the view is written/ { view = 1 } view && /^ *flops/ && !done { sub(/mean [0-9.]+/, "mean 400.0"); done = 1 } { print }' build/lane_b/frr_lane/reports/views_clock_SS.txt > build/lane_b/frr_lane/reports/views_clock_SS.spoiled && mv build/lane_b/frr_lane/reports/views_clock_SS.spoiled build/lane_b/frr_lane/reports/views_clock_SS.txt'''
command = "env TOP_DIR=build/top13/imlay_frr LANE_DIR=build/lane_b/frr_lane TOP_VARIANT=top13 OUT_DIR=build/top13/flat CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/clock_report.tcl"
says = "FAIL clock_report"
needs = ["build/top13/imlay_frr/6_final.v", "build/top13/imlay_frr/6_final_SS.spef", "build/lane_b/frr_lane/6_final.v", "build/lane_b/frr_lane/6_final_SS.spef", "build/lane_b/frr_lane/reports/views_clock_SS.txt"]

# The final stage's SS clock report then ends before its section on the counter RAM clock gates
[[fault]]
name = "lane_b_top_clock_gates_section"
build = "sed -i '/^Counter RAM clock gates (SS)/,$d' build/top13/imlay_frr/reports/6_final_clock_SS.txt"
command = "make top13-clock-gates"
says = "has no section on the counter RAM clock gates"
needs = ["build/top13/imlay_frr/reports/6_final_clock_SS.txt", "build/top13/imlay_frr/reports/6_final_clock_FF.txt"]

[[fault]]
name = "lane_b_top_budget_report_lane_inputs"
patch = "tests/faults/lane_input_budget.patch"
command = "env TOP_DIR=build/top13/imlay_frr LANE_DIR=build/lane_b/frr_lane TOP_VARIANT=top13 OUT_DIR=build/top13/budgets CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/budget_report.tcl"
says = "FAIL budget_report"
needs = ["build/top13/imlay_frr/6_final.v", "build/top13/imlay_frr/6_final_SS.spef", "build/lane_b/frr_lane/6_final.v", "build/lane_b/frr_lane/6_final_SS.spef"]

[[fault]]
name = "lane_b_top_cell_figures_lane_cells"
build = "env GOOD_ODB=build/lane_b/frr_lane/6_final.odb BAD_ODB=build/lane_b/frr_lane/6_final.odb openroad -python -exit scripts/spoil_cells.py"
command = "env TOP_DIR=build/top13/imlay_frr LANE_DIR=build/lane_b/frr_lane openroad -python -exit scripts/cell_figures.py"
says = "FAIL cell_figures"
needs = ["build/top13/imlay_frr/6_final.odb", "build/lane_b/frr_lane/6_final.odb"]

# The top's IR run then puts 15 mV on the ground pins of lane 3
[[fault]]
name = "lane_b_top_ir_levels_lane3_ground"
build = "python3 scripts/spoil_ir.py build/top13/checks/ir_inputs/top"
command = "env TOP_SIGNOFF=build/top13/checks/ir_inputs/top LANE_SIGNOFF=build/top13/checks/ir_inputs/lane OUT_DIR=build/top13/checks python3 scripts/ir_levels.py"
says = "FAIL ir_levels: over 2.0% across both levels: u_lane3 VSS"
needs = ["build/top13/checks/ir_inputs/top/report.json", "build/top13/checks/ir_inputs/top/ir/VDD.voltage.csv", "build/top13/checks/ir_inputs/top/ir/VSS.voltage.csv", "build/top13/checks/ir_inputs/lane/report.json", "build/top13/checks/ir_inputs/lane/ir/VDD.voltage.csv", "build/top13/checks/ir_inputs/lane/ir/VSS.voltage.csv"]

[[fault]]
name = "lane_b_top_boundary_live_bit_crossed"
build = '''sed -i '/^ frr_lane u_lane0 (/,/);/s/\\lane_live\[5\] ,/\\lane_live[197] ,/' build/top13/imlay_frr/6_final.v'''
command = "env NETLIST=build/top13/imlay_frr/6_final.v LANE_LIB=build/lane_b/frr_lane/frr_lane_slow.lib sta -no_init -no_splash -threads 2 -exit scripts/boundary_check.tcl"
says = "FAIL boundary_check"
needs = ["build/top13/imlay_frr/6_final.v", "build/lane_b/frr_lane/frr_lane_slow.lib"]

# The window moved 12,000 cycles earlier, into the bring-up
# Sign-off's copy holds no activity of its runs, so the check runs without the comparison.
[[fault]]
name = "lane_b_top_window_in_bring_up"
build = "sed -i 's/^from_ns = 20488.8$/from_ns = 9196.8/; s/^to_ns = 30124.6$/to_ns = 18832.6/' signoff/imlay_frr_lane_b.toml"
command = "make top13-window-check TOP13_WINDOW_ACTIVITY="
says = "FAIL window_check: lane 0 in_valid is high in 0 of 64 cycles"
