# Top clock report (env CORNER, CLOCK_SOURCE and PARASITICS; writes reports/CLOCK_SOURCE_clock_CORNER.txt)

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set_thread_count $threads
load_database $::env(CLOCK_SOURCE)
set ::clock_tree_built 1
read_constraints -keep_held
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Take the wires of the stage
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  global {
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
    pin_access
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef [file join $build_dir 6_final_$corner.spef]
  }
  default {
    error "PARASITICS must be placement, global or extracted"
  }
}

# List the groups from their tap nets
set tap_groups {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_tap_(.*)$} [$net getName] -> group] && ![regexp {_\d+_out$} $group]} {
    switch -glob $group {
      ram_* {set kind ram}
      lane* {set kind lane}
      apb* {set kind apb}
      default {set kind top}
    }
    lappend tap_groups $group $kind
  }
}

set file [file join $build_dir reports $::env(CLOCK_SOURCE)_clock_$corner.txt]
file delete $file
report_top_clock $file "$::env(CLOCK_SOURCE), $corner, $::env(PARASITICS) parasitics" $corner
set channel [open $file]
puts [read $channel]
close $channel
