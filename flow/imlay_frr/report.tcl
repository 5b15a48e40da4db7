# Top report stage (openroad -gui; reads 3_3_place.odb; writes reports/place_congestion.rpt and imlay_frr_placed.png)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_database 3_3_place
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source flow/imlay_frr/outline.tcl
read_outline

# Route globally to read the congestion
set reports [file join $build_dir reports]
global_route -allow_congestion -verbose -congestion_report_file [file join $reports place_congestion.rpt]

# Check that no route guide lies wholly in the notch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {round($west_width * $dbu)}]
set notch_y [expr {round($south_height * $dbu)}]
set crossing 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
      incr crossing
    }
  }
}
if {$crossing > 0} {
  error "$crossing route guides lie in the notch"
}
puts "No route guide lies in the notch"

# Draw the L with its partitions, RAMs, cells and pins
# Supply wires, rows and tracks are left out, so the notch shows as the empty corner.
gui::set_display_controls "*" visible true
foreach control {Tracks/* Rows/* Nets/Power Nets/Ground "Heat Maps/*" "Misc/GCell grid" "Misc/Manufacturing grid" Layers/M1 Layers/M2 Layers/M3} {
  gui::set_display_controls $control visible false
}
save_image -area [list 0 0 $die_width $die_height] -width 1600 [file join $build_dir ${design}_placed.png]
puts "Wrote [file join $build_dir ${design}_placed.png]"
