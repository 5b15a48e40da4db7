# Scratch routing session of eco_reroute (env ECO_IN_DEF, ECO_GUIDES, ECO_ROUTE_LIST, ECO_NEAR_FILE,
# ECO_OUT and ECO_ITERATIONS; writes ECO_OUT.out.def, .routed, .released and .drc)
#
# Read from the DEF of the database being changed, with its guides. Every routed
# net that is not listed is held: made special for this session, with its wires
# copied as fixed shapes that the router keeps clear of, and its guides dropped,
# because the router reads a guide of a special net as one that no pin connects
# (DRT-0218). Only the non-special nets are routed, and only their wires are read
# back from this session's DEF; nothing else of it is kept.

source [file join flow scripts load.tcl]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(ECO_IN_DEF)
read_guides $::env(ECO_GUIDES)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set route {}
set file [open $::env(ECO_ROUTE_LIST)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set route $name 1
}
close $file

# Mark the ground around each listed new cell, in a grid of 5 um squares
# A held wire on the lower layers there would block the new cells' pins, so a
# net with such a shape is routed again instead of held.
set grid 5000
set margin 1000
set near {}
set lower_layers {M1 V1 M2 V2 M3}
if {$::env(ECO_NEAR_FILE) ne ""} {
  set file [open $::env(ECO_NEAR_FILE)]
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
}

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

proc hold_wire_anywhere {net} {
  global near
  set saved $near
  set near {}
  set copy [hold_wire $net]
  set near $saved
  return $copy
}

# Hold every routed net that is not listed
set held 0
set held_shapes 0
set released {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $route [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  # A clock net is held even beside a new cell, so that release 1.0's clock
  # wiring and latencies stay; a rule marker on it routes it in the next round.
  if {[$net getSigType] eq "CLOCK"} {
    set copy [hold_wire_anywhere $net]
  } else {
    set copy [hold_wire $net]
  }
  if {$copy eq {}} {
    lappend released [$net getName]
    odb::dbWire_destroy [$net getWire]
    continue
  }
  lassign $copy special shapes
  $net setSpecial
  $net clearGuides
  incr held
  incr held_shapes $shapes
}
puts "Held $held routed nets with $held_shapes shapes; [dict size $route] listed nets to route,\
  and [llength $released] more whose wires pass beside a listed cell"
set file [open $out.released w]
puts -nonewline $file [join [lsort $released] "\n"]
close $file

# Route the nets that are not special
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out.drc -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend routed [$net getName]
  }
}
set file [open $out.routed w]
puts -nonewline $file [join [lsort $routed] "\n"]
close $file
write_def $out.out.def
puts "Wrote $out.out.def with [llength $routed] routed nets"
