# Lane memory clock trim stage

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
set reports [file join $build_dir reports]

# Time the signed-off view at SS on the extracted wires
set trim_spef [file join $build_dir trim.spef]
load_extracted 5_3_eco $trim_spef
set block [ord::get_db_block]
set summary [file join $reports trim_summary.txt]
file delete $summary
report_corner_slack $summary "routed and extracted, before the trim"

# Collect each memory's tap and drive buffers
set chains {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set drive [net_driver [[$inst findITerm $memory_clock_pin] getNet]]
  set tap [net_driver [[$drive findITerm A] getNet]]
  dict set chains [$inst getName] [list $tap $drive]
}
if {[dict size $chains] == 0} {
  error "found no memories"
}

# Measure as the clock reports do: midway arrivals, against the flops' mean
proc flop_mean {} {
  set flops [lindex [clock_sink_arrivals] 0]
  return [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]
}

proc memory_lead {name reference} {
  global memory_clock_pin
  return [expr {$reference - [clock_arrival [get_pins $name/$memory_clock_pin]]}]
}

# Trim each memory's chain toward the lead's centre by threshold swaps alone
# The routed ECO aims each memory above the centre, because the full route after
# it moves the arrivals by a few ps. A swap between flavors keeps the footprint
# and pins, so no wire changes and nothing is placed or routed again.
sta::worst_slack_cmd max
set reference [flop_mean]
set trim_report [file join $reports trim.txt]
set channel [open $trim_report w]
puts $channel [format "Flops mean %.1f ps at SS (midway); lead target %.1f ps" $reference $memory_clock_lead]
set swaps 0
dict for {name chain} $chains {
  set before [memory_lead $name $reference]
  set error [expr {abs($before - $memory_clock_lead)}]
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
      set trial [expr {abs([memory_lead $name $reference] - $memory_clock_lead)}]
      set slew [get_property [get_pins $name/$memory_clock_pin] slew_max_rise]
      if {$trial < $best_error - 0.2 && $slew <= $memory_slew_limit} {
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
  set line [format "%-28s lead %5.1f ps before, %5.1f ps after; chain %s" $name $before \
    [memory_lead $name $reference] [join [lmap inst $chain {regsub {_ASAP7_75t} [[$inst getMaster] getName] {}}] " "]]
  puts $line
  puts $channel $line
}
puts $channel [format "%d swaps; flops mean %.1f ps after" $swaps [flop_mean]]
close $channel
puts "Trim made $swaps threshold swaps"

report_corner_slack $summary "after the trim"
file delete $trim_spef
save_database 5_4_trim
