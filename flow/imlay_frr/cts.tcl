# Top clock tree stage (reads 3_3_place.odb; writes 4_1_cts.odb and reports/cts_clock.txt)

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set_thread_count $threads
load_database 3_3_place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
source flow/imlay_frr/outline.tcl
read_outline

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set apb_net [[$block findBTerm apb_clk] getNet]

# Name a clock gate's group after its instance
proc gate_group {inst} {
  set name [regsub {\.u_icg$} [$inst getName] ""]
  return gate_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub -all {(^|\.)u_} $name {\1}] _] _]
}

# Sort the clock sinks into tap groups
# Registers in the south arm, the boundary registers among them, hang below the
# leaf of the lane under them, and those in the west arm on the top's own tap. A
# clock gate heads a group of its own, placed by the middle of its registers, and
# so does each RAM. The partition pins stay on the tree.
set lane_pins {}
foreach lane {0 1 2 3} {
  dict set lane_pins $lane [[$block findInst u_lane$lane] findITerm clk]
}
set lane_x [lmap lane {0 1 2 3} {lindex [iterm_centre [dict get $lane_pins $lane]] 0}]

# Return the lane nearest a point in the south arm, or nothing in the west arm
proc lane_below {x y} {
  if {$y >= $::south_height} {
    return ""
  }
  set distances [lmap pin_x $::lane_x {expr {abs($pin_x - $x)}}]
  return [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}

set group_sinks {}
set group_kind {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} {
    continue
  }
  if {[$master isBlock]} {
    set group ram_[regsub -all {[^A-Za-z0-9]+} [regsub {^u_(.*)\.u_macro$} [$inst getName] {\1}] _]
    dict lappend group_sinks $group $iterm
    dict set group_kind $group ram
    continue
  }
  if {[string match ICG* [$master getName]]} {
    set points [lmap sink [clock_sinks [[$inst findITerm GCLK] getNet]] {inst_centre [$sink getInst]}]
    set lane [lane_below [mean_of [lmap point $points {lindex $point 0}]] [mean_of [lmap point $points {lindex $point 1}]]]
    set group [expr {$lane eq "" ? "" : "lane${lane}_"}][gate_group $inst]
  } else {
    set lane [lane_below {*}[inst_centre $inst]]
    set group [expr {$lane eq "" ? "top" : "lane$lane"}]
  }
  dict lappend group_sinks $group $iterm
  dict set group_kind $group [expr {$lane eq "" ? "top" : "lane"}]
}
foreach iterm [$apb_net getITerms] {
  set inst [$iterm getInst]
  set group [expr {[string match ICG* [[$inst getMaster] getName]] ? "apb_[gate_group $inst]" : "apb"}]
  dict lappend group_sinks $group $iterm
  dict set group_kind $group apb
}
set tap_groups {}
dict for {group sinks} $group_sinks {
  lappend tap_groups $group [dict get $group_kind $group]
  puts [format "Group %-34s %-9s %5d sinks" $group [dict get $group_kind $group] [llength $sinks]]
}

# Build the trunk
# The root stands at the clk pin, and the trunk buffers step east along the
# middle of the north channel to the H-tree's centre, over the gap between
# lanes 1 and 2.
lassign [iterm_centre [dict get $lane_pins 0]] - pin_y
set tree_y [expr {($pin_y + $south_height - $core_margin) / 2}]
set centre_x [expr {([lindex $lane_x 1] + [lindex $lane_x 2]) / 2}]
lassign [source_point $clk_net] root_x root_y
set root [clock_buffer clock_trunk_0 $clock_root_buffer $clk_net [expr {$root_x + 2}] $tree_y]
set trunk_count [expr {int(ceil(($centre_x - $root_x) / $clock_segment))}]
set input [output_net $root]
for {set index 1} {$index <= $trunk_count} {incr index} {
  set x [expr {$root_x + 2 + ($centre_x - $root_x - 2) * $index / $trunk_count}]
  set input [output_net [clock_buffer clock_trunk_$index $clock_root_buffer $input $x $tree_y]]
}
set centre $input
puts "Built the trunk: [expr {$trunk_count + 1}] buffers to x [format %.1f $centre_x]"

# Build the H-tree
# Each half has a buffer halfway to its branch point, which lies between its two
# partitions, and each branch drives a leaf buffer right above each partition pin.
set leaf_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  set branch_x [expr {([lindex $lane_x [lindex $pair 0]] + [lindex $lane_x [lindex $pair 1]]) / 2}]
  set middle [clock_buffer clock_htree_${side}_middle $clock_root_buffer $centre \
    [expr {($centre_x + $branch_x) / 2}] $tree_y]
  set branch [clock_buffer clock_htree_${side}_branch $clock_root_buffer [output_net $middle] $branch_x $tree_y]
  foreach lane $pair {
    set leaf [clock_buffer clock_htree_leaf$lane $clock_root_buffer [output_net $branch] \
      [lindex $lane_x $lane] [expr {$pin_y + $leaf_gap}]]
    move_pins [list [dict get $lane_pins $lane]] [output_net $leaf]
    dict set leaf_nets $lane [output_net $leaf]
  }
}

# Feed the top's own groups from one buffer beside the west branch point
# The branch lies right below the west arm's southeast corner and arrives early
# enough for the slowest top group, a clock gate's tree at the arm's far end.
set branch [[ord::get_db_block] findInst clock_htree_west_branch]
lassign [inst_centre $branch] branch_x branch_y
set top_source [output_net [clock_buffer clock_top_source $clock_root_buffer [output_net $branch] \
  $branch_x [expr {$branch_y + 2 * $leaf_gap}]]]

# Build a tap for every group, a chain of buffers at most tap_segment apart from
# its source to the middle of its sinks
# A RAM's tap buffer stands just outside its pin edge and drives both clock
# pins, and the tree builder leaves it alone.
set clock_nets {}
foreach {group kind} $tap_groups {
  set sinks [dict get $group_sinks $group]
  set points [lmap iterm $sinks {iterm_centre $iterm}]
  set x [mean_of [lmap point $points {lindex $point 0}]]
  set y [mean_of [lmap point $points {lindex $point 1}]]
  switch $kind {
    top {set source $top_source}
    ram {
      set source $top_source
      set ram_box [[[lindex $sinks 0] getInst] getBBox]
      set x [expr {$x < [microns [expr {([$ram_box xMin] + [$ram_box xMax]) / 2}]] ? $x - 1.5 : $x + 1.5}]
    }
    lane {set source [dict get $leaf_nets [string index $group 4]]}
    apb {set source $apb_net}
  }
  lassign [source_point $source] source_x source_y
  set count [expr {max(1, int(ceil(hypot($x - $source_x, $y - $source_y) / $tap_segment)))}]
  set count [expr {max($count, 2)}]
  set tap [build_tap $group $source $sinks $count $tap_chain_buffer $x $y \
    [expr {$kind eq "ram" ? $memory_drive_buffer : ""}]]
  if {$kind eq "ram"} {
    continue
  }
  lappend clock_nets [$tap getName]
  foreach iterm $sinks {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}

# Build the trees below the taps
# Listing the tap and gated nets keeps the trunk and H-tree as they are. With the
# default cluster size a leaf net along the north channel spanned 78 um and broke
# the clock slew limit once extracted, so clusters are kept smaller.
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $clock_cluster_diameter

# Split the leaves that the tree builder left wider than its clusters
# Along the north channel one leaf buffer drove 24 registers over 79 um, whose
# clock pins came out at 74 ps of slew at TT once routed, against 60.
puts "Split wide leaves: [split_wide_leaves $clock_cluster_diameter] buffers added"
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# Set each group's delay
# The top and lane groups take a partition pin's arrival plus the partition's own
# latency and the offset, the RAMs the top's arrival less their lead, and the APB
# groups the latest among them.
# The APB target is set once, from the groups' one-buffer taps. The core groups
# aim early by tap_route_bias, because on the global route's wires every chain
# came out 9 to 20 ps later than on placement estimates, and the sizing there
# can slow a chain more easily than speed it up.
set tap_route_bias 10
proc tune_groups {} {
  global tap_groups lane_pins memory_clock_lead apb_target tap_slew_limit memory_slew_limit top_clock_offset tap_route_bias
  lassign [lane_latency SS] latency
  set pins [lmap lane {0 1 2 3} {clock_arrival [sta_pin [dict get $lane_pins $lane]]}]
  set top_target [expr {[tcl::mathop::+ {*}$pins] / 4 + $latency + $top_clock_offset - $tap_route_bias}]
  if {![info exists apb_target]} {
    set apb_target 0.0
    foreach {group kind} $tap_groups {
      if {$kind eq "apb"} {
        set apb_target [expr {max($apb_target, [lindex [sink_figures [tap_net $group]] 0])}]
      }
    }
  }
  puts [format "Partition pins %s ps, top target %.1f ps, APB target %.1f ps" \
    [join [lmap pin $pins {format %.1f $pin}] " "] $top_target $apb_target]
  foreach {group kind} $tap_groups {
    switch $kind {
      top {set target $top_target}
      ram {set target [expr {$top_target - $memory_clock_lead}]}
      lane {set target [expr {[lindex $pins [string index $group 4]] + $latency + $top_clock_offset - $tap_route_bias}]}
      apb {set target $apb_target}
    }
    tune_tap $group $target [expr {$kind eq "ram" ? $memory_slew_limit : $tap_slew_limit}] [expr {$kind eq "ram"}]
  }
}
tune_groups

# Legalize the tap buffers and tune once more on their final places
global_connect
detailed_placement
estimate_parasitics -placement
tune_groups
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

save_database 4_1_cts

# Report the tree at this corner
set reports [file join $build_dir reports]
file delete [file join $reports cts_clock.txt]
report_top_clock [file join $reports cts_clock.txt] "after the tree, SS, placement parasitics" SS
report_cts -out_file [file join $reports cts_tree.txt]
set file [open [file join $reports cts_clock.txt]]
puts [read $file]
close $file
