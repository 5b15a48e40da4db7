# Top boundary register swap stage

source [file join flow scripts load.tcl]
source [file join flow scripts figures.tcl]
set_thread_count $threads
set reports [file join $build_dir reports]

# Time the signed-off view at SS on the extracted wires
set swap_spef [file join $build_dir boundary.spef]
load_extracted 5_4_trim $swap_spef
set block [ord::get_db_block]
set summary [file join $reports boundary_summary.txt]
file delete $summary
report_corner_slack $summary "routed and extracted, before the swap"

# Return the register that drives a net through buffers and inverters, or ""
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    set name [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect the registers behind the partition inputs that the top's registers drive
set boundary_register_ports {live_vector* tw_valid tw_target* tw_address* tw_data* rst_n}
set registers {}
set register_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern $boundary_register_ports {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set register [driving_register [$iterm getNet]]
    if {$register eq ""} {
      error "no register drives [$inst getName]/$port through buffers alone"
    }
    dict set registers [$register getName] $register
    dict lappend register_pins [$register getName] "[$inst getName]/$port"
  }
}

# Return the latest late arrival (ps) at a register's partition pins
proc latest_arrival {name} {
  global register_pins
  set latest ""
  foreach pin_name [dict get $register_pins $name] {
    set pin [get_pins $pin_name]
    foreach edge {rise fall} {
      set time [get_property $pin arrival_max_$edge]
      if {[string is double -strict $time] && abs($time) < 1e20 && ($latest eq "" || $time > $latest)} {
        set latest $time
      }
    }
  }
  return $latest
}
sta::worst_slack_cmd max
set arrivals_before {}
dict for {name register} $registers {
  dict set arrivals_before $name [latest_arrival $name]
}
puts "Found [dict size $registers] registers behind the partitions' top-side inputs"

# Swap every LVT one for its RVT twin
# The lane's budgets ask these inputs to change no earlier than 20 ps after the
# lane's mean clock at FF. Their wire is short, so LVT registers left some pins
# 0.1 to 1.7 ps early in the flat budget report. RVT has the same footprint and
# pins, so no wire changes.
set swapped {}
dict for {name register} $registers {
  set master [$register getMaster]
  if {![string match *_L [$master getName]]} {
    continue
  }
  set other [other_flavor $master]
  if {$other eq ""} {
    error "no RVT twin of [$master getName]"
  }
  $register swapMaster $other
  lappend swapped $register
}
sta::worst_slack_cmd max

# Put back any register whose own paths then fall below the setup margin (ps), or
# whose partition pins it then reaches more than the slowdown (ps) later at SS
# The swap costs 28 to 35 ps at SS for 6.5 ps at FF. A register that drives a long
# wire is slowed more, up to 51.6 ps on one input of lane 3, and its wire keeps it
# clear of the hold budget anyway.
set boundary_swap_setup_margin 5
set boundary_swap_slowdown 35
proc setup_slack {inst} {
  set least ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($least eq "" || $slack < $least)} {
        set least $slack
      }
    }
  }
  return $least
}
set restored 0
set slowest 0
foreach register $swapped {
  set name [$register getName]
  set slack [setup_slack $register]
  set slowdown [expr {[latest_arrival $name] - [dict get $arrivals_before $name]}]
  if {($slack ne "" && $slack < $boundary_swap_setup_margin) || $slowdown > $boundary_swap_slowdown} {
    $register swapMaster [other_flavor [$register getMaster]]
    incr restored
  } elseif {$slowdown > $slowest} {
    set slowest $slowdown
  }
}

set report_file [file join $reports boundary_swaps.txt]
set channel [open $report_file w]
puts $channel [format "%d registers behind the partitions' top-side inputs, %d swapped to RVT, %d put back" \
  [dict size $registers] [llength $swapped] $restored]
puts $channel [format "Largest slowdown at SS of a kept swap: %.1f ps at its partition pins" $slowest]
close $channel
puts "Swapped [expr {[llength $swapped] - $restored}] boundary registers to RVT, put back $restored"

report_corner_slack $summary "after the swap"
file delete $swap_spef
save_database 5_5_boundary
