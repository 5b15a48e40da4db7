# Top RAM clock trim stage

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
source flow/imlay_frr/clock_taps.tcl
set_thread_count $threads
set reports [file join $build_dir reports]

# Time the signed-off view at SS on the extracted wires
set trim_spef [file join $build_dir trim.spef]
load_extracted 5_3_eco $trim_spef
set block [ord::get_db_block]
set summary [file join $reports trim_summary.txt]
file delete $summary
report_corner_slack $summary "routed and extracted, before the trim"

# Collect the RAM taps and every top flop on clk
set ram_groups {}
foreach net [$block getNets] {
  if {[regexp {^clock_tap_(ram_.+)$} [$net getName] -> group] && ![regexp {_[0-9]+_out$} $group]} {
    lappend ram_groups $group
  }
}
set flop_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(ICG|fakeram|fakeregfile|frr_lane)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_sinks $pin
  }
}
if {[llength $ram_groups] == 0 || [llength $flop_sinks] == 0} {
  error "found [llength $ram_groups] RAM taps and [llength $flop_sinks] top flops"
}

# Measure as the clock report does: midway arrivals, against the top flops' mean
proc flop_mean {} {
  global flop_sinks
  return [mean_of [lmap pin $flop_sinks {clock_arrival $pin}]]
}

proc group_leads {group reference} {
  return [lmap iterm [clock_sinks [tap_net $group]] {expr {$reference - [clock_arrival [sta_pin $iterm]]}}]
}

# Trim each RAM chain toward the lead's centre by threshold swaps alone
# The routed ECO aims each chain above the centre, because the full route after
# it moved RAM arrivals by up to 7 ps. A swap between flavors keeps the footprint
# and pins, so no wire changes and nothing is placed or routed again.
# Take the centre as the flat clock report sees it
# The partition view's clk pin loads the tree with 15.8 fF against 11.3 fF extracted,
# so the top flops arrive 2.7 ps later on average here than in the flat run.
set view_flop_offset 2.7
set target [expr {$memory_clock_lead + $view_flop_offset}]
set reference [flop_mean]
set trim_report [file join $reports trim.txt]
set channel [open $trim_report w]
puts $channel [format "Top flops mean %.1f ps at SS (midway); lead target %.1f ps in this session" $reference $target]
set swaps 0
foreach group [lsort $ram_groups] {
  set chain [tap_chain $group]
  set before [group_leads $group $reference]
  set error [expr {abs([mean_of $before] - $target)}]
  for {set round 0} {$round < [llength $chain]} {incr round} {
    set best_error $error
    set best_inst ""
    foreach inst $chain {
      set master [$inst getMaster]
      set other [other_flavor $master]
      if {$other eq ""} {
        continue
      }
      $inst swapMaster $other
      set trial [expr {abs([mean_of [group_leads $group $reference]] - $target)}]
      if {$trial < $best_error - 0.2} {
        set best_error $trial
        set best_inst $inst
      }
      $inst swapMaster $master
    }
    if {$best_inst eq ""} {
      break
    }
    $best_inst swapMaster [other_flavor [$best_inst getMaster]]
    set error $best_error
    incr swaps
  }
  set after [group_leads $group $reference]
  set line [format "%-26s lead %5.1f to %5.1f ps before, %5.1f to %5.1f ps after; chain %s" $group \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [join [lmap inst $chain {regsub {_ASAP7_75t} [[$inst getMaster] getName] {}}] " "]]
  puts $line
  puts $channel $line
}
puts $channel [format "%d swaps; top flops mean %.1f ps after" $swaps [flop_mean]]
close $channel
puts "Trim made $swaps threshold swaps"

report_corner_slack $summary "after the trim"
file delete $trim_spef
save_database 5_4_trim
