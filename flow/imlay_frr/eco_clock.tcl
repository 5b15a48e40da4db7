# Top routed ECO clock step (sourced by flow/scripts/eco.tcl through ECO_CLOCK_SCRIPT; swaps RAM tap buffers)

# Sized on the global route's wires, the counter RAMs led the top flops by 27.2
# to 41.2 ps once extracted, against the 30 to 40 ps window at SS. Here only the
# RAM chains are sized again, on the extracted wires that the ECO has read, and
# against the top flops' measured mean arrival. The ECO then legalizes and routes
# the swapped cells with its own changes.
# Aim each chain 4 ps above the lead's centre
# The full route after the ECO moved the RAM arrivals by -7 to +3 ps. The trim stage
# after it then slows a chain by threshold swaps, which need no new wires.
set memory_clock_lead [expr {$memory_clock_lead + 4}]
set tap_sizing_parasitics extracted
set tap_sizing_kinds ram
source flow/imlay_frr/tap_sizing.tcl
