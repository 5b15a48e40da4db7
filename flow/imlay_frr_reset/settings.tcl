# Reset ECO settings

source flow/imlay_frr_power/settings.tcl
