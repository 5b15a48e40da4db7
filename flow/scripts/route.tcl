# Detailed route stage (reads 5_1_grt.odb; writes 5_2_route.odb and reports/route_*)

source [file join [file dirname [info script]] load.tcl]
load_database 5_1_grt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports [file join $build_dir reports]

# Route in detail on the global route's guides
detailed_route -output_drc [file join $reports route_drc.rpt] -output_maze [file join $reports route_maze.log] -verbose 1

# Stop at any open net, antenna or rule marker
check_antennas -report_file [file join $reports route_antennas.txt]
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
set markers 0
if {[file exists [file join $reports route_drc.rpt]]} {
  set file [open [file join $reports route_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Detailed route left $markers rule markers"
if {$markers > 0} {
  error "$markers rule markers after detailed route"
}

save_database 5_2_route
