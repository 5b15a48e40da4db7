# Lane routed ECO memory clock step

# Size each memory's tap and drive buffers on the extracted wires that the ECO has read
# The full route after the ECO moves the memory arrivals by a few ps, and the trim
# stage after it slows a chain by threshold swaps, which need no new wires, so the
# chains start 4 ps high.
set memory_sizing_extracted 1
set memory_sizing_lead [expr {$memory_clock_lead + $memory_late_offset + 4}]
source [file join flow scripts memory_sizing.tcl]
