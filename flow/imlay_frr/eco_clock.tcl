# Top routed ECO clock step

# Size the counter RAM chains alone, on the extracted wires that the ECO has read
# The ECO then legalizes and routes the swapped cells with its own changes.
set tap_sizing_parasitics extracted
set tap_sizing_kinds ram

# Aim each chain above the lead's centre
# The full route after the ECO moved the RAM arrivals by -7 to +3 ps, and the trim
# stage after it slows a chain by threshold swaps, which need no new wires, so the
# chains start 4 ps high. The partition view's clk pin also loads the tree with
# 15.8 fF against 11.3 fF extracted, so the top flops read 2.7 ps later here than
# in the flat clock report, which judges the lead.
set view_flop_offset 2.7
set memory_clock_lead [expr {$memory_clock_lead + 4 + $view_flop_offset}]
source flow/imlay_frr/tap_sizing.tcl
