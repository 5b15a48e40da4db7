# Flat timing across both levels

source [file join [file dirname [info script]] flat_load.tcl]

# Return a slack in ps, and stop where no path was timed
proc checked_slack {value label} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    error "no $label path was timed"
  }
  return $value
}

# Return the worst slack (ps) of the paths through a set of pins
proc worst_through {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# The two clocks are asynchronous and their crossings are bounded by set_max_delay, so the
# warning that they share no period is expected.
suppress_msg 1010

run_check flat_timing {
  load_flat
  set report [file join $out_dir timing_${mode}_$corner.txt]
  set channel [open $report w]
  puts $channel "Flat timing of $design, mode $mode, corner $corner, extracted parasitics"
  puts $channel "Netlists and parasitics from $top_dir and $lane_dir, constraints $sdc_file"
  puts $channel ""

  # Measure the worst slack of each check
  puts "Timing $mode at $corner"
  set setup [checked_slack [worst_slack -max] setup]
  set hold [checked_slack [worst_slack -min] hold]
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  set summary [format "%s %s setup worst %.1f ps total %.1f ps, hold worst %.1f ps total %.1f ps" \
    $mode $corner $setup $setup_total $hold $hold_total]
  puts $summary
  puts $channel $summary
  close $channel

  # Append the worst path of each check
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

  # List the worst paths across each partition boundary
  if {$level eq "flat"} {
    foreach lane $lanes {
      set boundary [get_pins $lane/*]
      set worst_setup [worst_through $boundary max]
      set worst_hold [worst_through $boundary min]
      if {$worst_setup eq "" || $worst_hold eq ""} {
        error "no timed path crosses the boundary of $lane"
      }
      set line [format "%s boundary setup worst %.1f ps, hold worst %.1f ps" $lane $worst_setup $worst_hold]
      puts $line
      append_line $report "\n$line"
      foreach {side check} {max setup min hold} {
        append_line $report "$lane boundary, ten worst $check paths"
        report_checks -through $boundary -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
          -format summary >> $report
      }
    }
  }
  puts "Wrote $report"

  # Judge setup at the slow corner and hold at both
  set faults {}
  if {$corner eq "SS" && $setup < 0} {
    lappend faults [format "setup %.1f ps" $setup]
  }
  if {$hold < 0} {
    lappend faults [format "hold %.1f ps" $hold]
  }
  if {[llength $faults] > 0} {
    return "$mode at $corner, [join $faults {, }]"
  }
  return ""
}
