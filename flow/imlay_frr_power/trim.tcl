# Power ECO lead trim stage
#
# Swaps a gate or its pin-edge buffer to its regular threshold twin where a RAM pin
# leads the top's registers by more or less than the range at SS. The leads are taken
# in a flat run of the top's and the partitions' netlists (trim_flat.tcl), as the
# project's clock report takes them; the partitions' timing views read the top
# registers' mean about 2.6 ps later. A threshold swap changes no shape that the router
# sees, so the routed wires stay as they are.

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set spef [file join $build_dir eco_trim.spef]
load_extracted eco_3_repair $spef
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $build_dir reports]

# The top's registers on its tap chains, for the mean that the partitions' views give
set register_pins {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_(.*)$} [$net getName] -> group] && ![regexp {_\d+_out$} $group] \
    && ![string match ram_* $group] && ![string match apb* $group]} {
    foreach iterm [clock_sinks $net] {
      lappend register_pins [sta_pin $iterm]
    }
  }
}
proc register_mean {} {
  set times [lmap pin $::register_pins {clock_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Write the top's netlist and wires, and the gated pins with their gate and pin-edge buffer
set flat_dir [file join $build_dir trim_flat]
file delete -force $flat_dir
file mkdir $flat_dir
set physical_only {}
foreach pattern {TAPCELL* FILLER* DECAP*} {
  foreach cell [get_lib_cells */$pattern] {
    lappend physical_only [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] [file join $flat_dir 6_final.v]
file copy $spef [file join $flat_dir 6_final_$corner.spef]
set pins_file [file join $flat_dir pins.txt]
set channel [open $pins_file w]
foreach counters {0 1 2 3} {
  foreach ram {packets bytes} {
    foreach {gate pin} {u_read_gate rclk u_write_gate wclk} {
      set names [list u_counters$counters.u_$ram.$gate.u_icg clock_ram_counters${counters}_u_${ram}_$pin]
      foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
          error "trim: no cell $name"
        }
      }
      puts $channel [list u_counters$counters.u_$ram.u_macro/$pin {*}$names]
    }
  }
}
close $channel

# Choose the swaps in the flat run
lassign $ram_lead_range lead_least lead_most
set choices_file [file join $flat_dir choices.txt]
exec env TOP_DIR=$flat_dir LANE_DIR=$::env(LANE_VIEWS) OUT_DIR=$flat_dir CORNER=$corner MODE=func \
  TRIM_PINS=$pins_file TRIM_CHOICES=$choices_file TRIM_RANGE=$ram_lead_range \
  sta -no_init -no_splash -threads [ord::thread_count] -exit flow/imlay_frr_power/trim_flat.tcl >@ stdout 2>@ stderr

# Apply them
set channel [open $choices_file]
set choices [split [string trim [read $channel]] "\n"]
close $channel
set swapped 0
foreach choice $choices {
  if {$choice eq ""} {
    continue
  }
  lassign $choice name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "trim: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}

# Report the flat leads, and the mean that the partitions' views give
set channel [open [file join $flat_dir choices.txt.leads]]
set leads [read $channel]
close $channel
set file [open [file join $reports power_trim.txt] w]
puts $file "Leads at $corner in the flat run (ps)"
puts $file [format "%-36s %8s %8s  %s" pin before after swapped]
puts -nonewline $file $leads
puts $file [format "register mean %.1f ps at %s with the partitions' views; %d cells swapped; lead range %s to %s ps" \
  [register_mean] $corner $swapped $lead_least $lead_most]
close $file
set file [open [file join $reports power_trim.txt]]
puts [read $file]
close $file
file delete $spef [file join $flat_dir 6_final_$corner.spef] [file join $flat_dir 6_final.v]

save_database eco_4_trim
