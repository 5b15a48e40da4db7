# Drain ECO clock report (env CORNER, CLOCK_SOURCE, PARASITICS; writes reports/CLOCK_SOURCE_clock_CORNER.txt)
#
# Release 1.0's report of the top's clock, with a section that lists each of the
# ECO's new registers: its clock pin's arrival and the arrivals of every sink on
# the same leaf, and the window of the top's own registers.

source flow/imlay_frr/clock_report.tcl

set block [ord::get_db_block]
set channel [open $file a]
puts $channel "New registers of the drain ECO ($corner), arrivals in ps"
puts $channel [format "  %-34s %-8s %-42s %8s %8s %8s" register clock leaf arrival "leaf min" "leaf max"]
set leaves [open [file join $build_dir reports eco_clock_leaves.txt]]
gets $leaves
set count 0
set window {}
foreach {group kind} $tap_groups {
  if {$kind in {top lane}} {
    foreach iterm [clock_sinks [tap_net $group]] {
      lappend window [clock_arrival [sta_pin $iterm]]
    }
  }
}
while {[gets $leaves line] >= 0} {
  if {[llength $line] < 3} {
    continue
  }
  lassign $line register clock leaf
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "clock report: no register $register in $::env(CLOCK_SOURCE)"
  }
  set pin_term [$inst findITerm CLK]
  set net [$pin_term getNet]
  set own [clock_arrival [sta_pin $pin_term]]
  set times {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [clock_arrival [sta_pin $iterm]]
    }
  }
  puts $channel [format "  %-34s %-8s %-42s %8.1f %8.1f %8.1f" $register $clock [$net getName] $own \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  incr count
}
close $leaves
puts $channel [format "  %d new registers; the top's own registers arrive from %.1f to %.1f ps" $count \
  [tcl::mathfunc::min {*}$window] [tcl::mathfunc::max {*}$window]]
close $channel
set channel [open $file]
puts [read $channel]
close $channel
