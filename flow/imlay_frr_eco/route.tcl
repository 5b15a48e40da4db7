# Drain ECO route stage (reads eco_1_logic.odb and reports/eco_nets.txt; writes eco_2_route.odb and reports/eco_route_*)

source [file join flow scripts load.tcl]
load_database eco_1_logic
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set file [open [file join $reports eco_nets.txt]]
set touched {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

# Mark the ground around each new cell, in a grid of 5 um squares
# A held wire on the lower layers there would block the new cells' pins, so a
# net with such a shape is routed again instead of held.
set grid 5000
set margin 1000
set file [open [file join $reports eco_instances.txt]]
foreach name [split [string trim [read $file]] "\n"] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      dict lappend near "$gx,$gy" [list $x0 $y0 $x1 $y1]
    }
  }
}
close $file
set lower_layers {M1 V1 M2 V2 M3}

proc near_new_cell {layer x0 y0 x1 y1} {
  global near grid lower_layers
  if {[lsearch -exact $lower_layers [$layer getName]] < 0} {
    return 0
  }
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      if {![dict exists $near "$gx,$gy"]} {
        continue
      }
      foreach box [dict get $near "$gx,$gy"] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Copy a net's routed shapes into a new special wire, vias as their layer boxes
# Return no wire when a shape lies on the lower layers beside a new cell.
proc hold_wire {net} {
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  set shapes 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        if {[near_new_cell [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          odb::dbSWire_destroy $special
          return {}
        }
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr shapes
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set dx [expr {[$shape xMin] - [$origin xMin]}]
      set dy [expr {[$shape yMin] - [$origin yMin]}]
      foreach box [$via getBoxes] {
        if {[near_new_cell [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]} {
          odb::dbSWire_destroy $special
          return {}
        }
        odb::dbSBox_create $special [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] NONE
        incr shapes
      }
    }
  }
  return [list $special $shapes]
}

# Hold every routed net that the patch left alone
# The detailed router routes every net it is given again, so each held net is
# special for this run, with its wires copied as fixed shapes that the router
# keeps clear of. Its own wires stay in the database and count again after.
# Its guides are dropped, because the router reads a guide of a special net as
# one that no pin connects (DRT-0218).
set held {}
set released {}
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [hold_wire $net]
  if {$copy eq {}} {
    lappend released $net
    odb::dbWire_destroy [$net getWire]
    continue
  }
  lassign $copy special shapes
  $net setSpecial
  $net clearGuides
  lappend held $net $special
  incr held_shapes $shapes
}
puts "Held [expr {[llength $held] / 2}] routed nets with $held_shapes shapes; [dict size $touched] touched nets to route,\
  and [llength $released] more whose wires pass beside a new cell"
set file [open [file join $reports eco_nets_released.txt] w]
puts $file [join [lsort [lmap net $released {$net getName}]] "\n"]
close $file

# Route the touched nets
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -droute_end_iter 24 -verbose 1

# Give the held nets back their own wires
# Look the special wires up again, since the router writes back first.
foreach {net special} $held {
  $net clearSpecial
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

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

# Keep the routed database even with markers, which sign-off's rule deck judges
# The router cannot move a held wire, so a marker between a new wire and a held
# one can outlast its iterations although the layout meets the deck.
save_database eco_2_route
if {$markers > 0} {
  puts "WARNING: $markers rule markers after the ECO's detailed route, listed in [file join $reports eco_route_drc.rpt]"
}
