# Drain ECO route stage (reads eco_1_logic.odb; writes eco_2_route.odb)

source [file join flow scripts load.tcl]
load_database eco_1_logic
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route the nets without wires, keeping every other wire
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -verbose 1

# Stop at any open net or rule marker
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO's routing"
}
set markers 0
if {[file exists [file join $reports eco_route_drc.rpt]]} {
  set file [open [file join $reports eco_route_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "The ECO's detailed route left $markers rule markers"
if {$markers > 0} {
  error "$markers rule markers after the ECO's detailed route"
}

save_database eco_2_route
