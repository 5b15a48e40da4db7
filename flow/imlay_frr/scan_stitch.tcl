# Top scan stitch stage (reads 3_1_global.odb; writes 3_2_scan.odb and reports/scan_chains.txt)

source [file join flow scripts load.tcl]
set_thread_count $threads
load_database 3_1_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set input "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
          set input [$driver findITerm A]
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the scan flops of each clock
# Coordinates are turned a quarter so that the west edge, where the scan pins
# are, becomes the north of the ordering below: u is y and v is minus x.
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend flops_by_clock $port [list $inst [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {-([$box xMin] + [$box xMax]) / 2}]]
}
set listed {}
foreach {port first count} $scan_chains {
  lappend listed $port
}
foreach port [dict keys $flops_by_clock] {
  if {$port ni $listed} {
    error "[llength [dict get $flops_by_clock $port]] scan flops are clocked from '$port', which has no chains"
  }
}

# Order flops along a serpentine of bands across v, from high v to low or back
proc serpentine {flops band downward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst u v
    set row [expr {int(floor(double($v) / $band))}]
    lappend keyed [list [expr {$downward ? -$row : $row}] $u $flop]
  }
  set ordered {}
  set run {}
  set previous ""
  set reverse 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry row u flop
    if {$row ne $previous && [llength $run] > 0} {
      lappend ordered {*}[expr {$reverse ? [lreverse $run] : $run}]
      set reverse [expr {!$reverse}]
      set run {}
    }
    set previous $row
    lappend run $flop
  }
  lappend ordered {*}[expr {$reverse ? [lreverse $run] : $run}]
  return $ordered
}

proc avoided {inst} {
  global scan_avoid_last
  foreach pattern $scan_avoid_last {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Split each clock's flops into stripes of equal count along the west edge, one a chain
# Each chain runs east through the south half of its stripe and back west through
# the north half, so it starts and ends near the west edge.
set band [expr {int($scan_band * $dbu)}]
set chains {}
foreach {port first count} $scan_chains {
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $port]]
  if {[llength $flops] < $count} {
    error "only [llength $flops] scan flops on $port for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * [llength $flops] / $count}] [expr {($chain + 1) * [llength $flops] / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach flop [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $stripe $half end] $band 0]] {
      lappend order [lindex $flop 0]
    }

    # Keep a synchronizer's first stage off the end of the chain
    for {set turns 0} {$turns < [llength $order] && [avoided [lindex $order end]]} {incr turns} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    if {[avoided [lindex $order end]]} {
      error "chain [expr {$first + $chain}] has no flop that may end it"
    }
    lappend chains [expr {$first + $chain}] $port $order
  }
}

# Return the net that feeds a scan input's loads, buffering a bare port
# A port that synthesis left unread has a net without loads and no port buffer,
# so it gets one here beside its pin.
proc scan_input_net {name} {
  global block port_buffer dbu
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer_name "scan_input_buffer_[regsub -all {[^0-9]} $name {}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] $buffer_name]
  set out [odb::dbNet_create $block ${buffer_name}_out]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [[lindex [$term getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

# Stitch each chain from its scan input to its scan output
set report [open [file join $build_dir reports scan_chains.txt] w]
puts $report [format "%-6s %-8s %6s  %-50s %s" chain clock length first last]
foreach {chain port order} $chains {
  set previous [scan_input_net "$scan_in_port\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Drive the scan output from the last flop, through its port buffer if there is one
  set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
  set out_net [$out_term getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    $out_term disconnect
    $out_term connect $previous
  }

  set first [lindex $order 0]
  set last [lindex $order end]
  puts $report [format "%-6d %-8s %6d  %-50s %s" $chain $port [llength $order] [$first getName] [$last getName]]
  puts "Chain $chain on $port: [llength $order] flops, [$first getName] to [$last getName]"
}
close $report

# Remove tie cells and buffers left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      puts "Removing unused [$inst getName] ($master)"
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Connect the supplies of the new port buffers
global_connect

save_database 3_2_scan
