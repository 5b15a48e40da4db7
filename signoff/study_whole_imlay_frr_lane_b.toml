# Study: power of the release 1.3 top over the whole workload run
# Used by no release. The partitions count at revision B's whole-run study power.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-lane-b-whole-study"
design = "designs/imlay_frr_lane_b.json"

[files]
synth = "build/top13/imlay_frr/1_synth.v"
odb = "build/top13/imlay_frr/6_final.odb"
gds = "build/top13/imlay_frr/6_final.gds"

# Revision B's partition views, counted at its whole-run study
[[macro]]
name = "frr_lane"
lef = "build/lane_b/frr_lane/frr_lane.lef"
gds = "build/lane_b/frr_lane/6_final.gds"
lib = { slow = "build/lane_b/frr_lane/frr_lane_slow.lib", typical = "build/lane_b/frr_lane/frr_lane_typical.lib", fast = "build/lane_b/frr_lane/frr_lane_fast.lib" }
report = "build/signoff/frr_lane-b-whole-study/report.json"

# The drain's crossings
[[crossing]]
scheme = "synchroniser"
from = ["drain_valid_reg"]
reason = "the drain's valid flag crosses to apb_clk through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["drain_mask[*]_reg"]
reason = "The mask is read directly into the apb_rdata flops. The synchronized valid flag qualifies the read only while no drain command runs and no core reset is under way. A read at other times can meet a change and return a mix of old and new bits, as the interface allows, and the flops then have the access phase, a full apb_clk cycle, to settle before the APB master samples them."

