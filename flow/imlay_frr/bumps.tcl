# Top bump array (reads 2_5_grid.odb; writes power_sources.toml)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_database 2_5_grid
source flow/imlay_frr/outline.tcl
read_outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect each net's full-width M9 straps as {x1 y1 x2 y2} in microns
# Narrower pieces that pdngen adds at the core's edges carry no bump.
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] < [$::block micronsToDbu $::mesh_width]} {
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($::dbu)}}]
    }
  }
  return [lsort -real -index 0 $straps]
}

# Lay out the bumps
# Each rail has a bump every bump_straps of its M9 straps in x and the same
# distance in y, and VSS sits half a step off VDD in both, so every rail's bumps
# stand at most bump_step apart everywhere on the L. A bump feeds its rail at
# three points along each of its straps under the pad.
set vdd_straps [m9_straps VDD]
set vss_straps [m9_straps VSS]
set bump_step [expr {$bump_straps * $mesh_pitch}]
if {$bump_step > $bump_pitch_max} {
  error "a bump every $bump_straps straps is [format %.1f $bump_step] um, over $bump_pitch_max um"
}

set sources {}
set bump_count 0
set vdd_first_x [expr {([lindex $vdd_straps 0 0] + [lindex $vdd_straps 0 2]) / 2}]
foreach net {VDD VSS} straps [list $vdd_straps $vss_straps] shift {0 0.5} {
  set first_x [expr {$vdd_first_x + $shift * $bump_step}]
  set points {}
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + $bump_step}]} {
    for {set y [expr {$core_margin + $bump_step * (0.25 + $shift)}]} {$y < $die_height} {set y [expr {$y + $bump_step}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x2 < $x - $bump_pad / 2 || $x1 > $x + $bump_pad / 2} {
          continue
        }
        foreach offset [list [expr {-$bump_pad / 3}] 0 [expr {$bump_pad / 3}]] {
          set point_y [expr {$y + $offset}]
          if {$point_y > $y1 && $point_y < $y2} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {($x1 + $x2) / 2}] $point_y]
            set fed 1
          }
        }
      }
      incr bump_count $fed
    }
  }
  dict set sources $net $points
}

# Write the sources for sign-off
set file [file join $build_dir power_sources.toml]
set out [open $file w]
puts $out "# Bump array written by flow/imlay_frr/bumps.tcl from 2_5_grid.odb"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $out
puts [format "Wrote %d bumps at a %.1f um step per rail (%d VDD and %d VSS points) to %s" \
  $bump_count $bump_step [llength [dict get $sources VDD]] [llength [dict get $sources VSS]] $file]
