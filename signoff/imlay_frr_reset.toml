# Release 1.2.1: the reset mends on the routed release 1.2 top, with the same limits and bump array
# The modes, crossings, scan and memory macros are shared with release 1.0's configuration.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-reset"
design = "designs/imlay_frr_reset.json"

[files]
synth = "build/reset/imlay_frr/1_synth.v"
odb = "build/reset/imlay_frr/6_final.odb"
gds = "build/reset/imlay_frr/6_final.gds"

# Lane partition views
# The entry stands here rather than in the shared file, so that a study
# configuration can give the lane's entry with a run of its own.
[[macro]]
name = "frr_lane"
lef = "$lane_views/frr_lane.lef"
gds = "build/frr_lane/6_final.gds"
lib = { slow = "$lane_views/frr_lane_slow.lib", typical = "$lane_views/frr_lane_typical.lib", fast = "$lane_views/frr_lane_fast.lib" }

# The drain's crossings
[[crossing]]
scheme = "synchroniser"
from = ["drain_valid_reg"]
reason = "the drain's valid flag crosses to apb_clk through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["drain_mask[*]_reg"]
reason = "The mask is read directly into the apb_rdata flops. The synchronized valid flag qualifies the read only while no drain command runs and no core reset is under way. A read at other times can meet a change and return a mix of old and new bits, as the interface allows, and the flops then have the access phase, a full apb_clk cycle, to settle before the APB master samples them."

# Release 1.2's routed top
[frozen]
start = "build/power/imlay_frr/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "power_mw"
max = 195

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The bound was set before the first routed run, from 22 cells of the logic
# stage (3 registers and 19 gates) and 18 hold buffers, three on each of the six
# scan links that the 3 new registers make or change. The logic stage now adds
# 23, with a buffer on lane 3's long lane reset wire. Fill is not counted.
[[goal]]
figure = "cells_added"
max = 40

# Hand-off views kept in the repository (make handoff), against the ones just built
[[rebuilt]]
committed = "handoff/imlay_frr_reset/imlay_frr_reset_func.sdc"
built = "build/reset/imlay_frr/6_final.sdc"

# The locked bench with a checker of each RAM clock's edges against its enables
# A gate's enable can be wrong with every result right, so only this bench
# kills such mutants.
[[extra_bench]]
top = "imlay_frr_tb"
files = ["build/reset/src/tb/imlay_frr_tb.sv", "tests/ram_clock_checker.sv"]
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

# Resets shorter than a clock period, with traffic in all four lanes
[[extra_bench]]
top = "reset_pulse_tb"
files = ["tests/reset_pulse_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=apb_reset_pulse",
  "+test=core_reset_pulse",
]

# Planted faults for the project's own checks on the release 1.2.1 top
[[fault]]
name = "reset_four_state_drain_mask"
patch = "tests/faults/eco_drain_mask_no_reset.patch"
command = "make reset-src && root=$PWD && cd build/reset/src && env RTL_DIR=rtl BENCH=tb/four_state_tb.sv SIM_DIR=$root/build/reset/checks/four_state $root/scripts/four_state.sh rtl"
says = "FAIL four-state"

[[fault]]
name = "reset_flat_timing_lane_inputs"
patch = "tests/faults/top_lane_input_delay.patch"
command = "env TOP_DIR=build/reset/imlay_frr TOP_VARIANT=reset OUT_DIR=build/reset/flat CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl"
says = "FAIL flat_timing: func at SS, setup"
needs = ["build/reset/imlay_frr/6_final.v", "build/reset/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

[[fault]]
name = "reset_budget_report_lane_inputs"
patch = "tests/faults/lane_input_budget.patch"
command = "env TOP_DIR=build/reset/imlay_frr TOP_VARIANT=reset OUT_DIR=build/reset/budgets CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/budget_report.tcl"
says = "FAIL budget_report"
needs = ["build/reset/imlay_frr/6_final.v", "build/reset/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

[[fault]]
name = "reset_boundary_live_bit_crossed"
build = '''sed -i '/^ frr_lane u_lane0 (/,/);/s/\\lane_live\[5\] ,/\\lane_live[197] ,/' build/reset/imlay_frr/6_final.v'''
command = "env NETLIST=build/reset/imlay_frr/6_final.v sta -no_init -no_splash -threads 2 -exit scripts/boundary_check.tcl"
says = "FAIL boundary_check"
needs = ["build/reset/imlay_frr/6_final.v"]

[[fault]]
name = "reset_scan_shift_plain_flop"
build = "python3 scripts/spoil_scan_flop.py build/reset/imlay_frr/6_final.v build/reset/imlay_frr/6_final.v"
command = "env TOP_DIR=build/reset/imlay_frr LANE_DIR=build/frr_lane SIM_DIR=build/reset/checks/scan_shift_imlay_frr python3 scripts/scan_shift.py imlay_frr"
says = "FAIL scan-shift: the top netlist has 1 flop that is no scan flop"
needs = ["build/reset/imlay_frr/6_final.v", "build/reset/imlay_frr/reports/scan_chains.txt", "build/frr_lane/6_final.v", "build/frr_lane/reports/scan_chains.txt"]
