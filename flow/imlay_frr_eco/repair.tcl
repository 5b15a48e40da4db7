# Drain ECO repair stage (env CORNERS, ECO_HOLD margin in ps; reads eco_2_route.odb;
# writes eco_3_repair.odb and reports/eco_repair_*)
#
# Hold is repaired on the extracted wires of the routed ECO, by added buffers
# alone; setup, slew and capacitance met sign-off's limits there, so they are
# not repaired. The stage stops if repair resized or removed a cell of release
# 1.0. (Making 1.0's cells dont_touch stopped repair with RSZ-3006, since it
# cannot put a buffer in front of a dont_touch load.) Scan enable is freed, so
# that hold on the new cells' shift paths is repaired with their functional
# paths. The new buffers are
# placed with every other cell locked, and their nets routed incrementally
# (flow/imlay_frr_eco/reroute.tcl).

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source [file join flow imlay_frr_eco reroute.tcl]
load_database eco_2_route
set block [ord::get_db_block]
set reports [file join $build_dir reports]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
set_dont_use $dont_use_cells

# Extract the routed wires in a session of their own, for every corner
set spef [file join $build_dir eco_repair.spef]
exec env EXTRACT_SOURCE=eco_2_route EXTRACT_SPEF=$spef openroad -exit -no_init -threads [ord::thread_count] \
  [file join flow scripts extract.tcl] >@ stdout 2>@ stderr
foreach name $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $name $spef
  } else {
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set summary [file join $reports eco_repair_summary.txt]
file delete $summary
report_corner_slack $summary "routed and extracted ECO, scan enable free, before repair"

# Note each cell's master
set eco_cells {}
foreach name [eco_read_list [file join $reports eco_instances.txt]] {
  dict set eco_cells $name 1
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, with incremental global routing from the routed guides
global_route -start_incremental
# A net that repair adds has no extracted parasitics and is estimated until the
# final stage extracts it; the margins cover that estimate.
repair_timing -hold -hold_margin $::env(ECO_HOLD) -verbose
report_corner_slack $summary "after repair, estimated on the new nets"

set changed {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    lappend added $name
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name] && ![dict exists $eco_cells $name]} {
    error "repair resized $name, a cell of release 1.0"
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    error "repair removed $name"
  }
}
eco_write_list [file join $reports eco_repair_added.txt] [lsort $added]
puts "Repair added [llength $added] cells and resized [expr {[llength $changed] - [llength $added]}] of the ECO's own"
file delete $spef
if {[llength $changed] == 0} {
  global_route -end_incremental
  save_database eco_3_repair
  return
}

# Place the new and resized cells alone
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

# Route the nets of the changed cells incrementally
set nets {}
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
eco_write_list [file join $reports eco_repair_cells.txt] [lsort [lmap inst $changed {$inst getName}]]
global_route -end_incremental
global_connect
set markers [eco_reroute [lsort -unique $nets] eco_repair]
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO's repair"
}
save_database eco_3_repair
if {$markers > 0} {
  puts "WARNING: $markers rule markers after the repair's detailed route, listed in [file join $reports eco_repair_drc.rpt]"
}
