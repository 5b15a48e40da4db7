# Power ECO lead trim stage

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set spef [file join $build_dir eco_trim.spef]
load_extracted eco_3_repair $spef
set block [ord::get_db_block]
set db [ord::get_db]
set reports [file join $build_dir reports]

# Collect the clock pins of the top's own registers and of the partitions
# These set the mean that each RAM pin's lead is taken from, as in the clock report.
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

proc lead {pin} {
  return [expr {[register_mean] - [clock_arrival [get_pins $pin]]}]
}

# Swap a cell to its regular threshold twin, which has the same footprint and pins
proc regular_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin]} {
    return ""
  }
  return [$::db findMaster $twin]
}

# Slow each gated pin that leads by more than the range allows
# Each of the gate and its pin-edge buffer can take its regular threshold twin,
# and the choice nearest the range's middle among those inside the range is
# kept. The routed wires stay as they are, since a threshold swap changes no
# shape that the router sees.
lassign $ram_lead_range lead_least lead_most
set target [expr {($lead_least + $lead_most) / 2.0}]
set file [open [file join $reports power_trim.txt] w]
puts $file [format "%-36s %8s %8s  %s" pin before after swapped]
set swapped 0
foreach counters {0 1 2 3} {
  foreach ram {packets bytes} {
    foreach {gate pin} {u_read_gate rclk u_write_gate wclk} {
      set ram_pin u_counters$counters.u_$ram.u_macro/$pin
      set before [lead $ram_pin]
      if {$before <= $lead_most} {
        puts $file [format "%-36s %8.1f %8.1f" $ram_pin $before $before]
        continue
      }
      set cells [lmap name [list clock_ram_counters${counters}_u_${ram}_$pin u_counters$counters.u_$ram.$gate.u_icg] \
        {$block findInst $name}]
      set originals [lmap inst $cells {$inst getMaster}]
      set twins [lmap inst $cells {regular_twin $inst}]
      set best {}
      set best_score ""
      foreach choice {{0 0} {1 0} {0 1} {1 1}} {
        foreach inst $cells original $originals twin $twins use $choice {
          $inst swapMaster [expr {$use ? $twin : $original}]
        }
        set now [lead $ram_pin]
        set outside [expr {max(0.0, $lead_least - $now, $now - $lead_most)}]
        set score [list $outside [expr {abs($now - $target)}]]
        if {$best_score eq "" || [lindex $score 0] < [lindex $best_score 0] \
          || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
          set best $choice
          set best_score $score
        }
      }
      set changed {}
      foreach inst $cells original $originals twin $twins use $best {
        $inst swapMaster [expr {$use ? $twin : $original}]
        if {$use} {
          lappend changed [$inst getName]
          incr swapped
        }
      }
      puts $file [format "%-36s %8.1f %8.1f  %s" $ram_pin $before [lead $ram_pin] [join $changed " "]]
    }
  }
}
puts $file [format "register mean %.1f ps at %s; %d cells swapped; lead range %s to %s ps" \
  [register_mean] $corner $swapped $lead_least $lead_most]
close $file
set file [open [file join $reports power_trim.txt]]
puts [read $file]
close $file
file delete $spef

save_database eco_4_trim
