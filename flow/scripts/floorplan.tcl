# Floorplan stage (reads 1_synth.v; writes 2_1_floorplan.odb)

source [file join [file dirname [info script]] load.tcl]
load_netlist
read_constraints -keep_held

# Sum cell and macro areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core on the placement grid
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite asap7sc7p5t]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area / $height_over_width)}]
set core_height [expr {$core_width * $height_over_width}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set report [open [file join $build_dir reports floorplan.txt] w]
puts $report "cell_area_um2 [format %.2f $cell_area]"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
close $report

# Draw the outline, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

save_database 2_1_floorplan
