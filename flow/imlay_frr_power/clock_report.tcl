# Power ECO clock report (env CORNER, CLOCK_SOURCE, PARASITICS; writes reports/CLOCK_SOURCE_clock_CORNER.txt)

source flow/imlay_frr/clock_report.tcl

set block [ord::get_db_block]

# Mean of the top's registers, as for the RAM leads above
set top_times {}
foreach {group kind} $tap_groups {
  if {$kind in {top lane}} {
    foreach iterm [clock_sinks [tap_net $group]] {
      lappend top_times [clock_arrival [sta_pin $iterm]]
    }
  }
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]

# Find the gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_counters(\d)\.u_(packets|bytes)\.u_(read|write)_gate\.u_icg$} [$inst getName] -> counters ram gate]} {
    lappend gates [list $inst $counters $ram [expr {$gate eq "read" ? "rclk" : "wclk"}]]
  }
}
if {[llength $gates] != 16} {
  error "clock report: [llength $gates] counter RAM clock gates in $::env(CLOCK_SOURCE), not 16"
}

# Follow each gate from its clock source to its RAM pin
# A gate may share its clock net only with the other gate of its RAM and with
# that RAM's tap chain, so that no gate loads the H-tree, a partition pin's net
# or a leaf of the top's registers.
set rows {}
foreach entry $gates {
  lassign $entry inst counters ram pin
  set name [$inst getName]
  set group ram_counters${counters}_u_$ram
  if {![string match ICG* [[$inst getMaster] getName]]} {
    error "clock report: $name is a [[$inst getMaster] getName], not a clock gate"
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "clock report: $name has no clock"
  }
  set source [cell_driver $clock_net]
  if {$source eq "" || ![string match clock_tap_${group}_* [$source getName]]} {
    set from [expr {$source eq "" ? "a port" : [$source getName]}]
    error "clock report: $name takes its clock from $from, not from the tap chain of $group"
  }
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [[$iterm getInst] getName]
    if {![regexp {^u_counters\d\.u_(packets|bytes)\.u_(read|write)_gate\.u_icg$} $load] &&
        ![string match clock_tap_${group}_* $load]} {
      error "clock report: the clock net [$clock_net getName] of $name also loads $load/[[$iterm getMTerm] getName]"
    }
  }

  set gated_loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set buffer [expr {[llength $gated_loads] == 1 ? [[lindex $gated_loads 0] getInst] : ""}]
  if {$buffer eq "" || [$buffer findITerm Y] eq "NULL" || [[$buffer findITerm Y] getNet] eq "NULL"} {
    error "clock report: $name drives [llength $gated_loads] loads, not one pin-edge buffer"
  }
  set pin_loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
  }]
  set ram_pin u_counters$counters.u_$ram.u_macro/$pin
  if {$pin_loads ne [list $ram_pin]} {
    error "clock report: [$buffer getName] behind $name drives [join $pin_loads {, }], not $ram_pin alone"
  }

  set gate_pin [sta_pin [$inst findITerm CLK]]
  set gate_arrival [clock_arrival $gate_pin]
  set ram_arrival [clock_arrival [get_pins $ram_pin]]
  lappend rows [list $ram_pin $name [$source getName] $gate_arrival [get_property $gate_pin slew_max_rise] \
    [$buffer getName] [[$buffer getMaster] getName] $ram_arrival [get_property [get_pins $ram_pin] slew_max_rise] \
    [expr {$ram_arrival - $gate_arrival}] [expr {$top_mean - $ram_arrival}]]
}

# Write the gates' section
set channel [open $file a]
puts $channel "Counter RAM clock gates ($corner), arrivals and slews in ps"
puts $channel "  (delay: gate clock pin to RAM pin; lead: the top registers' mean less the RAM pin's arrival)"
puts $channel [format "  %-36s %-38s %-34s %8s %6s %-32s %-20s %8s %6s %6s %6s" "RAM pin" gate "clock from" \
  arrival slew "pin-edge buffer" cell arrival slew delay lead]
foreach row [lsort -index 0 $rows] {
  puts $channel [format "  %-36s %-38s %-34s %8.1f %6.1f %-32s %-20s %8.1f %6.1f %6.1f %6.1f" {*}$row]
}
set leads [lmap row $rows {lindex $row 10}]
set slews [lmap row $rows {lindex $row 8}]
puts $channel [format "  %d gates; top registers mean %.1f ps; RAM pin leads %.1f to %.1f ps; worst RAM pin slew %.1f ps" \
  [llength $rows] $top_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::max {*}$slews]]
close $channel

set channel [open $file]
set text [read $channel]
close $channel
puts [string range $text [string first "Counter RAM clock gates" $text] end]
