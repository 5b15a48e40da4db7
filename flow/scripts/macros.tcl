# Macro stage (reads 2_2_scan.odb, runs the level's macro_script; writes 2_3_macros.odb)

source [file join [file dirname [info script]] load.tcl]
load_database 2_2_scan

source $macro_script
require_legal_macros

# Cut the rows around the macros and insert taps
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_database 2_3_macros
