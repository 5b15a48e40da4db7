# Routed picture (openroad -gui; reads 6_final.odb; writes DESIGN_routed.png)

source [file join [file dirname [info script]] load.tcl]
load_database 6_final

# Draw the routed block with its macros and signal wires
gui::set_display_controls "*" visible true
foreach control {Tracks/* Rows/* "Misc/GCell grid" "Heat Maps/*" Nets/Power Nets/Ground Instances/StdCells/* Instances/Physical/* "Misc/Instances/*" Layers/M1} {
  gui::set_display_controls $control visible false
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 600 \
  [file join $build_dir ${design}_routed.png]
puts "Wrote [file join $build_dir ${design}_routed.png]"
