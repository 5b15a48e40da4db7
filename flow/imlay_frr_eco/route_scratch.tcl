# Scratch routing session of eco_reroute (env ECO_IN_DEF, ECO_GUIDES, ECO_ROUTE_LIST, ECO_OUT and
# ECO_ITERATIONS; writes ECO_OUT.out.def and .drc)
#
# Read from the DEF of the database being changed, with its guides. The listed
# nets lose their wires, and the detailed router routes them incrementally:
# every other net keeps its wires as they are, and the router changes one only
# where it has to clear a rule violation, such as a wire over a new cell's pin.
# Holding the other nets as special wires instead left corner-spacing and
# end-of-line violations against them that the router does not check on special
# nets. The caller reads back every net whose routing changed.

source [file join flow scripts load.tcl]
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $::env(ECO_IN_DEF)
read_guides $::env(ECO_GUIDES)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

set count 0
set file [open $::env(ECO_ROUTE_LIST)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(ECO_IN_DEF)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr count
}
close $file
puts "Routing $count listed nets; every other net keeps its wires"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $out.drc -droute_end_iter $::env(ECO_ITERATIONS) -verbose 1
write_def $out.out.def
puts "Wrote $out.out.def"
