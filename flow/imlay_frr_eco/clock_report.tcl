# Drain ECO clock report (env CORNER, CLOCK_SOURCE, PARASITICS; writes reports/CLOCK_SOURCE_clock_CORNER.txt)
#
# Release 1.0's report of the top's clock, with a section that lists each of the
# ECO's new registers: its clock pin's arrival and the arrivals of every sink on
# the same leaf, and the window of the top's own registers.

source flow/imlay_frr/clock_report.tcl

set block [ord::get_db_block]
set channel [open $file a]
puts $channel "New registers of the drain ECO ($corner), arrivals in ps"
puts $channel "  (leaf min and max: the other sinks on the same leaf net)"
puts $channel [format "  %-34s %-8s %-42s %8s %8s %8s" register clock leaf arrival "leaf min" "leaf max"]
# The new registers, split on spaces alone, since the names keep their escapes
set leaves [open [file join $build_dir reports eco_clock_leaves.txt]]
gets $leaves
set new {}
while {[gets $leaves line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] >= 3} {
    dict set new [lindex $fields 0] [lindex $fields 1]
  }
}
close $leaves

# The window of release 1.0's top registers, and each new register beside the
# other sinks of its leaf
set window {}
foreach {group kind} $tap_groups {
  if {$kind in {top lane}} {
    foreach iterm [clock_sinks [tap_net $group]] {
      if {![dict exists $new [[$iterm getInst] getName]]} {
        lappend window [clock_arrival [sta_pin $iterm]]
      }
    }
  }
}
set count 0
dict for {register clock} $new {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "clock report: no register $register in $::env(CLOCK_SOURCE)"
  }
  set pin_term [$inst findITerm CLK]
  set net [$pin_term getNet]
  set own [clock_arrival [sta_pin $pin_term]]
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $new [[$iterm getInst] getName]]} {
      lappend times [clock_arrival [sta_pin $iterm]]
    }
  }
  if {[llength $times] == 0} {
    error "clock report: $register has no sink of release 1.0 beside it on [$net getName]"
  }
  puts $channel [format "  %-34s %-8s %-42s %8.1f %8.1f %8.1f" $register $clock [$net getName] $own \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  incr count
}
puts $channel [format "  %d new registers; release 1.0's top registers arrive from %.1f to %.1f ps" $count \
  [tcl::mathfunc::min {*}$window] [tcl::mathfunc::max {*}$window]]
close $channel
set channel [open $file]
puts [read $channel]
close $channel
