# Drain ECO picture (openroad -gui; reads 6_final.odb; writes imlay_frr_eco_cells.png)
#
# The top's logic strip with the ECO's cells highlighted: the logic stage's
# cells in the first colour, the repair stage's hold buffers in the second.

source [file join flow scripts load.tcl]
load_database 6_final
set block [ord::get_db_block]
set reports [file join $build_dir reports]

gui::set_display_controls "*" visible false
foreach control {Layers/M4 Layers/M5 "Instances/Macro" "Instances/StdCells/*"} {
  gui::set_display_controls $control visible true
}
set count 0
foreach {file group} [list [file join $reports eco_instances.txt] 0 [file join $reports eco_repair_added.txt] 1] {
  set channel [open $file]
  foreach name [split [string trim [read $channel]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no ECO cell $name in 6_final"
    }
    gui::highlight_inst [$inst getName] $group
    incr count
  }
  close $channel
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 150 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1200 \
  [file join $build_dir imlay_frr_eco_cells.png]
puts "Wrote [file join $build_dir imlay_frr_eco_cells.png] with $count cells highlighted"
