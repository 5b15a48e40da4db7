# Drain ECO settings

source flow/imlay_frr/settings.tcl

# Read the patched copy of the RTL
set eco_src [file join $::env(ECO_SRC) rtl]
set rtl_files [concat [lsort [glob [file join $eco_src common *.sv]]] [lsort [glob [file join $eco_src top *.sv]]]]
