# Drain ECO route stage (reads eco_1_logic.odb and reports/eco_nets.txt; writes eco_2_route.odb and reports/eco_route_*)
#
# The touched nets are routed incrementally; the router changes another net of
# release 1.0 only where it must clear a violation, such as a wire over a new
# cell's pin (flow/imlay_frr_eco/reroute.tcl).

source [file join flow scripts load.tcl]
source [file join flow imlay_frr_eco reroute.tcl]
load_database eco_1_logic
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set touched [eco_read_list [file join $reports eco_nets.txt]]

set markers [eco_reroute $touched eco_route]

# Stop at any open net
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO's routing"
}
puts "The ECO's detailed route left $markers rule markers"

# Keep the routed database even with markers, which sign-off's checks judge
save_database eco_2_route
if {$markers > 0} {
  puts "WARNING: $markers rule markers after the ECO's detailed route, listed in [file join $reports eco_route_drc.rpt]"
}
