# Clock insertion and skew across both levels

source [file join [file dirname [info script]] flat_load.tcl]

set insertion_limit 595.0
set skew_limit 100.0
set latency_tolerance 15.0
set views_report [setting VIEWS_CLOCK [file join $lane_dir reports views_clock_$corner.txt]]

# Return the clock arrival (ps) at a pin, midway between early and late, and the late one
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {label values} {
  return [format "%-40s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# Return the flop mean (ps) of the lane's timing view, as the view was written
proc view_latency {file} {
  set channel [open [require_file $file]]
  set text [read $channel]
  close $channel
  set section [string first "as the view is written" $text]
  if {$section < 0} {
    error "$file has no section for the view as written"
  }
  if {![regexp {flops \d+ insertion min \S+ max \S+ mean (\S+) skew} [string range $text $section end] -> value]} {
    error "$file gives no flop mean for the view as written"
  }
  return $value
}

# Return the arrivals (ps) at the cells on a clock net
proc entry_arrivals {net} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $net]] {
    lappend times [lindex [arrivals $pin] 0]
  }
  if {[llength $times] == 0} {
    error "no cell is clocked from $net"
  }
  return $times
}

# Return the sinks of every clock as a dict of {clock group kind} to {pin arrival} pairs, and the latest pin of each clock
# Clock gates are no sinks of the tree. An SRAM's write clock has no output arc, so its clock pins are found by
# the clock network and not among the register clock pins.
proc clock_sinks {} {
  global level
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(ICG|fakeram|fakeregfile)} $reference]} {
      lappend pins $pin flops
    }
  }
  foreach cell [all_registers -cells] {
    if {![regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend pins $pin SRAM
      }
    }
  }

  set sinks {}
  set latest {}
  foreach {pin kind} $pins {
    set name [get_full_name $pin]
    set group top
    if {$level eq "lane"} {
      set group lane
    } elseif {[regexp {^(u_lane\d)/} $name -> lane]} {
      set group $lane
    }
    lassign [arrivals $pin] middle late
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      dict lappend sinks [list $clock_name $group $kind] [list $name $middle]
      if {![dict exists $latest $clock_name] || $late > [lindex [dict get $latest $clock_name] 1]} {
        dict set latest $clock_name [list $name $late]
      }
    }
  }
  if {[dict size $sinks] == 0} {
    error "no clock reaches a register"
  }
  return [list $sinks $latest]
}

proc sink_times {sinks key} {
  if {![dict exists $sinks $key]} {
    error "no clock pins for [join $key {, }]"
  }
  return [lmap sink [dict get $sinks $key] {lindex $sink 1}]
}

# Measure the lane alone as its view was written, with an ideal clock edge at its pin and no input drivers
# The arrival at its first clock cells is the wire inside the partition, which the flat run must subtract
# to find the arrival at each copy's clk pin.
if {$level eq "lane"} {
  run_check clock_report {
    set ::timing_view 1
    load_flat
    lassign [clock_sinks] sinks latest
    set entry [entry_arrivals clk]
    set flops [sink_times $sinks {clk lane flops}]
    set report [file join $out_dir clock_report_lane_$corner.txt]
    set channel [open $report w]
    puts $channel [spread "clk entry cells" $entry]
    puts $channel [spread "flops" $flops]
    puts $channel [spread "SRAMs" [sink_times $sinks {clk lane SRAM}]]
    close $channel
    puts [format "Lane alone at %s: entry cells %.2f ps after the clk pin, flops mean %.1f ps" \
      $corner [mean $entry] [mean $flops]]
    puts "Wrote $report"
    return ""
  }
}

run_check clock_report {
  set assumed [view_latency $views_report]
  puts "Partition latency assumed by the top: $assumed ps ($views_report)"

  # Time the lane alone first, in its own session
  puts "Timing the lane alone for its clock entry wire"
  set flat_env [array get ::env]
  set ::env(LEVEL) lane
  unset -nocomplain ::env(SDC)
  set failed [catch {exec sta -no_init -no_splash -threads 2 -exit [info script] 2>@1} output]
  array unset ::env
  array set ::env $flat_env
  if {$failed} {
    error "the lane-alone run failed: [lsearch -inline -regexp [split $output "\n"] {^FAIL}]"
  }
  if {![regexp {entry cells (\S+) ps after the clk pin, flops mean (\S+) ps} $output -> entry_wire lane_flops]} {
    error "the lane-alone run gave no clock entry"
  }
  puts [format "Lane alone: entry wire %.2f ps, flops mean %.1f ps" $entry_wire $lane_flops]

  load_flat
  lassign [clock_sinks] sinks latest

  set table {}
  lappend table [format "Clock report, %s, %s mode, %s corner, extracted (ps, midway between early and late)" \
    $design $mode $corner]
  lappend table [format "%-40s %6s %8s %8s %8s" "clock pins" count min mean max]

  # Report each partition copy and compare its own latency with the view's
  set faults {}
  foreach lane $lanes {
    set entry [entry_arrivals $lane/clk]
    set pin_arrival [expr {[mean $entry] - $entry_wire}]
    set flops [sink_times $sinks [list clk $lane flops]]
    lappend table [format "%-40s %6d %8s %8.1f" "$lane/clk" 1 "" $pin_arrival]
    lappend table [spread "$lane flops" $flops]
    lappend table [spread "$lane SRAMs" [sink_times $sinks [list clk $lane SRAM]]]
    set extracted [expr {[mean $flops] - $pin_arrival}]
    set difference [expr {$extracted - $assumed}]
    lappend table [format "%-40s extracted %.1f, assumed %.1f, difference %+.1f (limit %.0f)" \
      "$lane latency from clk to flops" $extracted $assumed $difference $latency_tolerance]
    if {abs($difference) > $latency_tolerance} {
      lappend faults [format "%s latency %.1f ps against %.1f assumed" $lane $extracted $assumed]
    }
  }

  # Report the top flops and each top SRAM
  lappend table [spread "top flops on clk" [sink_times $sinks {clk top flops}]]
  sink_times $sinks {clk top SRAM}
  set memories [lsort -index 0 [dict get $sinks {clk top SRAM}]]
  if {[llength $memories] != 16} {
    error "expected the read and write clocks of 8 top SRAMs on clk, found [llength $memories] pins"
  }
  foreach memory $memories {
    lassign $memory name time
    lappend table [format "%-40s %6d %8s %8.1f" $name 1 "" $time]
  }
  if {[dict exists $sinks {apb_clk top flops}]} {
    lappend table [spread "top flops on apb_clk" [sink_times $sinks {apb_clk top flops}]]
  }

  # Hold skew and insertion to the limits, over every flop and SRAM clock pin of each clock
  foreach clock_name [lsort [dict keys $latest]] {
    set times {}
    dict for {key members} $sinks {
      if {[lindex $key 0] eq $clock_name} {
        lappend times {*}[lmap sink $members {lindex $sink 1}]
      }
    }
    set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lassign [dict get $latest $clock_name] late_pin late
    lappend table [format "%s, both levels, %d pins: skew %.1f (limit %.0f), latest late arrival %.1f at %s (limit %.0f)" \
      $clock_name [llength $times] $skew $skew_limit $late $late_pin $insertion_limit]
    if {$skew > $skew_limit} {
      lappend faults [format "%s skew %.1f ps" $clock_name $skew]
    }
    if {$late > $insertion_limit} {
      lappend faults [format "%s insertion %.1f ps at %s" $clock_name $late $late_pin]
    }
  }

  set report [file join $out_dir clock_report_$corner.txt]
  set channel [open $report w]
  puts $channel [join $table "\n"]
  close $channel
  puts [join $table "\n"]
  puts "Wrote $report"

  if {[llength $faults] > 0} {
    return "$corner, [join $faults {, }]"
  }
  return ""
}
