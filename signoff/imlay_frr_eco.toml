# The drain ECO on the routed release 1.0 top, with the same limits and bump array
# The modes, crossings, scan and memory macros are shared with release 1.0's configuration.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-eco"
design = "designs/imlay_frr_eco.json"

[files]
synth = "build/eco/imlay_frr/1_synth.v"
odb = "build/eco/imlay_frr/6_final.odb"
gds = "build/eco/imlay_frr/6_final.gds"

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

# Release 1.0's routed top, which the ECO changes only by added cells and their wires
[frozen]
start = "build/imlay_frr/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# The ECO takes out the filler cells and fills again after placing its own
# cells; frozen does not count fill as a change, so nothing is excepted.

# The logic stage adds 346 cells (69 scan flops, 75 boundary gates, the mask's
# multiplexers and read path, 18 buffers), and the repair stage adds hold
# buffers. The bound of 420 was set before any repair run: 346 logic cells
# and 74 hold buffers, a little under three for each of the 26 endpoints that
# the first routed ECO missed at FF, all on new scan and mask paths. Fill is
# not counted.
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Hand-off views kept in the repository (make handoff), against the ones just built
[[rebuilt]]
committed = "handoff/imlay_frr_eco/imlay_frr_eco_func.sdc"
built = "build/eco/imlay_frr/6_final.sdc"

# Planted faults for the project's own checks on the ECO'd top
[[fault]]
name = "eco_four_state_drain_mask"
patch = "tests/faults/eco_drain_mask_no_reset.patch"
command = "make eco-src && env RTL_DIR=build/eco/src/rtl BENCH=build/eco/src/tb/four_state_tb.sv SIM_DIR=build/eco/checks/four_state scripts/four_state.sh rtl"
says = "FAIL four-state"

[[fault]]
name = "eco_flat_timing_lane_inputs"
patch = "tests/faults/top_lane_input_delay.patch"
command = "env TOP_DIR=build/eco/imlay_frr TOP_VARIANT=eco OUT_DIR=build/eco/flat CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl"
says = "FAIL flat_timing: func at SS, setup"
needs = ["build/eco/imlay_frr/6_final.v", "build/eco/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

[[fault]]
name = "eco_budget_report_lane_inputs"
patch = "tests/faults/lane_input_budget.patch"
command = "env TOP_DIR=build/eco/imlay_frr TOP_VARIANT=eco OUT_DIR=build/eco/budgets CORNER=SS MODE=func sta -no_init -no_splash -threads 2 -exit scripts/budget_report.tcl"
says = "FAIL budget_report"
needs = ["build/eco/imlay_frr/6_final.v", "build/eco/imlay_frr/6_final_SS.spef", "build/frr_lane/6_final.v", "build/frr_lane/6_final_SS.spef"]

[[fault]]
name = "eco_boundary_live_bit_crossed"
build = '''sed -i '/^ frr_lane u_lane0 (/,/);/s/\\lane_live\[5\] ,/\\lane_live[197] ,/' build/eco/imlay_frr/6_final.v'''
command = "env NETLIST=build/eco/imlay_frr/6_final.v sta -no_init -no_splash -threads 2 -exit scripts/boundary_check.tcl"
says = "FAIL boundary_check"
needs = ["build/eco/imlay_frr/6_final.v"]

[[fault]]
name = "eco_scan_shift_plain_flop"
build = "python3 scripts/spoil_scan_flop.py build/eco/imlay_frr/6_final.v build/eco/imlay_frr/6_final.v"
command = "env TOP_DIR=build/eco/imlay_frr LANE_DIR=build/frr_lane SIM_DIR=build/eco/checks/scan_shift_imlay_frr python3 scripts/scan_shift.py imlay_frr"
says = "FAIL scan-shift: the top netlist has 1 flop that is no scan flop"
needs = ["build/eco/imlay_frr/6_final.v", "build/eco/imlay_frr/reports/scan_chains.txt", "build/frr_lane/6_final.v", "build/frr_lane/reports/scan_chains.txt"]
