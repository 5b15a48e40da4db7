# The drain ECO on the routed release 1.0 top, with the same limits and bump array
# The modes, crossings, scan and macros are shared with release 1.0's configuration.
include = ["signoff/imlay_frr.limits.toml", "signoff/imlay_frr.bumps.toml", "signoff/imlay_frr.common.toml"]
name = "imlay_frr-eco"
design = "designs/imlay_frr_eco.json"

[files]
synth = "build/eco/imlay_frr/1_synth.v"
odb = "build/eco/imlay_frr/6_final.odb"
gds = "build/eco/imlay_frr/6_final.gds"

# The drain's crossings
[[crossing]]
scheme = "synchroniser"
from = ["drain_valid_reg"]
reason = "the drain's valid flag crosses to apb_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["drain_mask[*]_reg"]
reason = "the mask changes only in a drain command or a core reset, and apb_clk reads it only while the synchronized valid flag is set, which both clear or set first"

# Release 1.0's routed top, which the ECO changes only by added cells and their wires
[frozen]
start = "build/imlay_frr/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["FILLER*"]
reason = "the ECO takes out the filler cells and fills again after placing its own cells"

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
