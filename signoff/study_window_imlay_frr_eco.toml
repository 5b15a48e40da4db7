# Study: power and IR of the release 1.1 top in the throughput window
# Used by no release. The partitions count at the windowed lane study's power.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-eco-window-study"
design = "designs/imlay_frr_eco.json"

[files]
synth = "build/eco/imlay_frr/1_synth.v"
odb = "build/eco/imlay_frr/6_final.odb"
gds = "build/eco/imlay_frr/6_final.gds"

# Lane partition views, with the windowed lane study's run
[[macro]]
name = "frr_lane"
lef = "$lane_views/frr_lane.lef"
gds = "build/frr_lane/6_final.gds"
lib = { slow = "$lane_views/frr_lane_slow.lib", typical = "$lane_views/frr_lane_typical.lib", fast = "$lane_views/frr_lane_fast.lib" }
report = "build/signoff/frr_lane-window-study/report.json"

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
# The release 1.1 bench (build/eco/src/tb/imlay_frr_tb.sv) logs "bench:
# workload traffic from edge 21636" in its workload run
# (build/signoff/imlay_frr-eco/activity/run.log). test_workload counts results
# at output edges 21636 + 11 - 1 + 128 = 21774 to 21774 + 160 x 64 - 1 =
# 32013. The bench's clk starts low for 0.470 ns and then runs 0.471 ns high
# and 0.470 ns low, so edge N rises at 0.470 + (N - 1) x 0.941 ns: edge 21774
# at 20488.863 ns and edge 32014 at 30124.703 ns. Each end lies in the low
# phase before its edge, because the activity count takes a change at the
# window's start out and one at its end in; the window then holds the 10,240
# cycles of edges 21774 to 32013 and the switching at those edges.
[power]
from_ns = 20488.8
to_ns = 30124.6
