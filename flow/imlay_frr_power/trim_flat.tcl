# Power ECO lead trim, flat part (OpenSTA; env TRIM_PINS, TRIM_CHOICES, TRIM_RANGE, and
# TOP_DIR, LANE_DIR and CORNER as scripts/flat_load.tcl reads them)
#
# The trim stage (trim.tcl) writes the top's netlist and extracted wires and runs this
# session on them with the partition's netlist and wires, so that each RAM pin's lead is
# judged as the project's clock report judges it. A partition's timing view gives its
# clock pin as one lumped capacitance, which slows the H-tree leaves that drive a
# partition pin and the top's registers behind them, so the top registers' mean reads
# later with the views than flat.

source [file join scripts flat_load.tcl]
load_flat

# Return the clock arrival (ps) at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "trim: no clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's own registers on clk, as in the clock report: no clock gate, RAM or partition register
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^u_lane\d/} [get_full_name $pin]]} {
    continue
  }
  if {[regexp {^(ICG|fakeram|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0} {
  error "trim: no top register on clk"
}
proc register_mean {} {
  set times [lmap pin $::register_pins {arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
proc lead {pin} {
  return [expr {[register_mean] - [arrival [get_pins $pin]]}]
}

# Return a cell's regular threshold twin, which has the same footprint and pins, or nothing
proc regular_twin {cell} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R twin]} {
    return ""
  }
  set lib_cell [lindex [get_lib_cells -quiet */$twin] 0]
  if {$lib_cell eq ""} {
    error "trim: no view of $twin"
  }
  return $lib_cell
}

# Each pin that lies outside the range takes the choice of twins for its gate and
# pin-edge buffer that is inside the range and nearest its middle; where no choice is
# inside, the one nearest the range. A pin inside the range keeps its cells.
lassign $::env(TRIM_RANGE) lead_least lead_most
set target [expr {($lead_least + $lead_most) / 2.0}]
set channel [open $::env(TRIM_PINS)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $lines] != 16} {
  error "trim: [llength $lines] gated RAM pins listed, not 16"
}
set choices {}
set report {}
foreach line $lines {
  lassign $line ram_pin gate buffer
  set before [lead $ram_pin]
  if {$before >= $lead_least && $before <= $lead_most} {
    lappend report [list $ram_pin $before $before {}]
    continue
  }
  set cells [lmap name [list $gate $buffer] {get_cells $name}]
  set originals [lmap cell $cells {lindex [get_lib_cells */[get_property $cell ref_name]] 0}]
  set twins [lmap cell $cells {regular_twin $cell}]
  set best {0 0}
  set best_score ""
  foreach choice {{0 0} {1 0} {0 1} {1 1}} {
    if {[lsearch -exact [lmap twin $twins use $choice {expr {$use && $twin eq ""}}] 1] >= 0} {
      continue
    }
    foreach cell $cells original $originals twin $twins use $choice {
      replace_cell $cell [expr {$use ? $twin : $original}]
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
  foreach cell $cells original $originals twin $twins use $best {
    replace_cell $cell [expr {$use ? $twin : $original}]
    if {$use} {
      lappend changed [get_full_name $cell]
      lappend choices [list [get_full_name $cell] [get_name $twin]]
    }
  }
  lappend report [list $ram_pin $before [lead $ram_pin] $changed]
}

# Write the swaps for the stage to apply, and each pin's lead before and after
set channel [open $::env(TRIM_CHOICES) w]
foreach choice $choices {
  puts $channel $choice
}
close $channel
set channel [open $::env(TRIM_CHOICES).leads w]
foreach row $report {
  lassign $row ram_pin before after changed
  puts $channel [format "%-36s %8.1f %8.1f  %s" $ram_pin $before [lead $ram_pin] [join $changed " "]]
}
puts $channel [format "flat register mean %.1f ps at %s over %d registers" [register_mean] $corner [llength $register_pins]]
close $channel
puts "trim: [llength $choices] swaps chosen in the flat run"
