# Report stage (openroad -gui; reads 3_3_place.odb; logs the congestion, writes DESIGN_placed.png)

source [file join [file dirname [info script]] load.tcl]
load_database 3_3_place
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route globally to read the congestion
set reports [file join $build_dir reports]
global_route -allow_congestion -verbose -congestion_report_file [file join $reports place_congestion.rpt]

# Draw the placed block with its macros, cells and pins
gui::set_display_controls "*" visible true
foreach control {Tracks/* Rows/* "Misc/GCell grid" "Heat Maps/*" Nets/Power Nets/Ground Layers/M1 Layers/M2} {
  gui::set_display_controls $control visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 600 \
  [file join $build_dir ${design}_placed.png]
puts "Wrote [file join $build_dir ${design}_placed.png]"
