# Routed ECO stage (env CORNERS, optional ECO_SETUP, ECO_HOLD and ECO_CLOCK_SCRIPT; reads 5_2_route.odb;
# writes 5_3_eco.odb and reports/eco_*)

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
load_database 5_2_route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $dont_use_cells
set reports [file join $build_dir reports]
set block [ord::get_db_block]

# Extract the routed wires for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set eco_spef [file join $build_dir eco.spef]
write_spef $eco_spef
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $eco_spef
  } else {
    read_spef $eco_spef
  }
}

# Time the signed-off view
set ::clock_tree_built 1
read_constraints -keep_held
set_propagated_clock [all_clocks]
set summary [file join $reports eco_summary.txt]
file delete $summary
report_corner_slack $summary "routed and extracted, before the ECO"
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_electrical_before.txt]

# Note each cell's master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance on the extracted wires, after any clock step
# A net that repair adds has no extracted parasitics and is estimated until the
# final stage extracts it. The margin (percent) covers that estimate.
set eco_electrical_margin 10

# Run the level's own clock step on the extracted wires, where it names one
# Its size swaps count among the changed cells below.
if {[info exists ::env(ECO_CLOCK_SCRIPT)] && $::env(ECO_CLOCK_SCRIPT) ne ""} {
  source $::env(ECO_CLOCK_SCRIPT)
}
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# Repair setup and hold on the extracted wires where the level asks for it (margins in ps)
# Long wires across the top came out a few ps slower once extracted than their
# global route's estimate.
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP) -verbose
}
if {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) ne ""} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD) -verbose
}
report_corner_slack $summary "after repair on the extracted wires"

# Collect the cells that repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "The ECO added or resized [llength $changed] cells"

# Keep the routed database as it is when nothing changed
if {[llength $changed] == 0} {
  file delete $eco_spef
  save_database 5_3_eco
  return
}

# Legalize the changed cells alone
# Every other cell is locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route every signal net again
# Detailed routing of the changed nets alone, with the other nets' wires kept,
# stopped with a connectivity error on an untouched port net and crashed, so
# every wire is dropped. Global routing of the changed nets alone (-start_incremental
# and -end_incremental) stopped on the lane with GRT-0228, a usage counter wrapping
# below zero inside the router, so every net gets new guides.
global_route -congestion_report_file [file join $reports eco_congestion.rpt] -verbose
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
detailed_route -output_drc [file join $reports eco_drc.rpt] -verbose 1

# Stop at any open net or rule marker
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO"
}
set markers 0
if {[file exists [file join $reports eco_drc.rpt]]} {
  set file [open [file join $reports eco_drc.rpt]]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "The ECO's detailed route left $markers rule markers"
if {$markers > 0} {
  error "$markers rule markers after the ECO's detailed route"
}
file delete $eco_spef

save_database 5_3_eco
