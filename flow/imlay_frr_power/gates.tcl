# Power ECO gate stage

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set_thread_count $threads
read_db $::env(START_ODB)
read_timing_views
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $build_dir reports]

# Start incremental global routing from the signed-off routes
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental

# Time the start database at one corner, the slow one unless told, new nets estimated
set ::clock_tree_built 1
read_constraints -keep_held
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_spef [file join $::env(START_DIR) 6_final_$corner.spef]

remove_fillers

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

# Gate each RAM clock pin with its enable
# The gates take the clock where the RAM's pin-edge buffer took it. That buffer
# drove both pins of its RAM and is removed. The tap net keeps its name, so the
# clock reports still find the RAM's group, and the chain buffer ahead drives it.
set added {}
set removed {}
set touched {}
set gated {}
foreach counters {0 1 2 3} {
  set scan_net [[[find_inst u_counters$counters.u_sum_gate.u_icg] findITerm SE] getNet]
  foreach ram {packets bytes} {
    set macro [find_inst u_counters$counters.u_$ram.u_macro]
    set old_net [[$macro findITerm rclk] getNet]
    set old_buffer [cell_driver $old_net]
    if {$old_buffer eq "" || [[$old_buffer getMaster] getName] ne $ram_pin_buffer} {
      error "[$macro getName]/rclk has no $ram_pin_buffer driver"
    }
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 2 || [[$macro findITerm wclk] getNet] ne $old_net} {
      error "[$old_buffer getName] drives more than the clock pins of [$macro getName]"
    }
    lassign [dict get $ram_gate_plan counters${counters}_$ram] cut reach
    set chain [list $old_buffer]
    for {set index 0} {$index < $cut} {incr index} {
      set net [[[lindex $chain end] findITerm A] getNet]
      if {[llength [$net getITerms]] != 2} {
        error "[$net getName] is not a chain net of one buffer and one load"
      }
      lappend chain [cell_driver $net]
    }
    set feed_net [[[lindex $chain end] findITerm A] getNet]
    set feed_buffer [cell_driver $feed_net]
    if {$feed_buffer eq "" || [llength [$feed_net getITerms]] != 2} {
      error "[$feed_net getName] is not a chain net of one buffer and one load"
    }
    set rule [$old_net getNonDefaultRule]
    set mirrored [expr {[$macro getOrient] eq "MY"}]
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $chain {
      lappend removed [$inst getName]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne $old_net} {
        odb::dbNet_destroy $net
      }
    }
    lassign [inst_centre $feed_buffer] feed_x feed_y
    [$feed_buffer findITerm Y] disconnect
    odb::dbNet_destroy $feed_net
    [$feed_buffer findITerm Y] connect $old_net
    set source_net $old_net
    lappend touched $source_net

    foreach {gate pin enable row} {u_read_gate rclk ren_in 0 u_write_gate wclk wen_in 1} {
      set pin_term [$macro findITerm $pin]
      lassign [iterm_centre $pin_term] pin_x pin_y
      set side [expr {$mirrored ? 1 : -1}]
      set y [expr {$pin_y - 0.27 * (1 + 2 * $row)}]

      # Add the gate
      set inst [odb::dbInst_create $block [$db findMaster $ram_gate_master] u_counters$counters.u_$ram.$gate.u_icg]
      [$inst findITerm CLK] connect $source_net
      [$inst findITerm ENA] connect [[$macro findITerm $enable] getNet]
      [$inst findITerm SE] connect $scan_net
      set gated_net [odb::dbNet_create $block u_counters$counters.u_$ram.$gate.gated_clk]
      $gated_net setSigType CLOCK
      [$inst findITerm GCLK] connect $gated_net
      set width [microns [[$inst getMaster] getWidth]]
      set edge_x [expr {$pin_x + $side * (4.0 + $width / 2)}]
      set gate_x [expr {$feed_x + $reach * ($edge_x - $feed_x)}]
      set gate_y [expr {$feed_y + $reach * ($y - $feed_y) - 0.27 * $row}]
      $inst setLocation [dbu [expr {$gate_x - $width / 2}]] [dbu $gate_y]
      $inst setPlacementStatus PLACED

      # Add the pin-edge buffer
      set buffer [clock_buffer clock_ram_counters${counters}_u_${ram}_$pin $ram_pin_buffer $gated_net \
        [expr {$pin_x + $side * 1.2}] $y]
      $pin_term disconnect
      $pin_term connect [output_net $buffer]
      foreach net [list $gated_net [output_net $buffer]] {
        if {$rule ne "NULL"} {
          $net setNonDefaultRule $rule
        }
      }
      lappend added $inst $buffer
      lappend touched [[$macro findITerm $enable] getNet] $scan_net $gated_net [output_net $buffer]
      lappend gated [list [$macro getName]/$pin [$inst getName] [$buffer getName] [$source_net getName]]
    }
  }
}
puts "Added [llength $added] cells and removed [llength $removed] chain buffers"

# Legalize the new cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Re-hang release 1.1's registers whose clock pins are over the tap slew limit
source flow/imlay_frr_power/rehang.tcl
lassign [rehang_new_registers [file join $::env(START_DIR) reports eco_clock_leaves.txt] \
  [file join $reports rehang.txt]] rehang_cells rehang_nets
lappend added {*}$rehang_cells
lappend touched {*}$rehang_nets
check_placement -verbose
global_connect

# Report each gated pin, the new nets estimated
refresh_nets [lsort -unique $touched]
sta::delays_invalid
set file [open [file join $reports power_gates.txt] w]
puts $file [format "%-36s %-38s %-36s %-40s %8s %8s" pin gate buffer "clock from" arrival slew]
foreach row $gated {
  lassign $row pin gate buffer source
  set sta_pin [get_pins $pin]
  puts $file [format "%-36s %-38s %-36s %-40s %8.1f %8.1f" $pin $gate $buffer $source \
    [clock_arrival $sta_pin] [get_property $sta_pin slew_max_rise]]
}

# Time the enables and the counters' read-to-write paths before routing
# The read and write pins no longer share the clock path below the gates.
puts $file "\nWorst setup slack at $corner (ps), new nets estimated"
foreach {label pattern} {
  "gate enables" u_counters*_gate.u_icg/ENA
  "RAM write data" u_counters*.u_macro/wdata_in*
  "RAM write enables and addresses" {u_counters*.u_macro/wen_in u_counters*.u_macro/waddr_in*}
  "RAM read enables and addresses" {u_counters*.u_macro/ren_in u_counters*.u_macro/raddr_in*}
} {
  set path [find_timing_paths -path_delay max -to [get_pins $pattern]]
  puts $file [format "  %-34s %8.1f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $file
report_checks -path_delay max -to [get_pins u_counters*.u_macro/wdata_in*] -format full_clock_expanded
set file [open [file join $reports power_gates.txt]]
puts [read $file]
close $file

# List the cells and nets for routing and the record
set nets {}
foreach net $touched {
  dict set nets [$net getName] 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
proc write_list {path names} {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}
write_list [file join $reports eco_nets.txt] [lsort [dict keys $nets]]
write_list [file join $reports eco_instances.txt] [lsort [lmap inst $added {$inst getName}]]
write_list [file join $reports power_removed.txt] [lsort $removed]
set file [open [file join $reports eco_cells.txt] w]
puts $file "cells added: [llength $added]"
puts $file "cells removed: [llength $removed]"
puts $file "nets touched: [dict size $nets]"
close $file

# Drop the wires of the touched nets and give them new guides
set rerouted 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Dropped the wires of $rerouted routed nets"
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

save_database eco_1_logic
