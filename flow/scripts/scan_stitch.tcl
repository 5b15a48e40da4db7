# Scan stitch stage (reads 3_1_global.odb; writes 3_2_scan.odb and reports/scan_chains.txt)

source [file join [file dirname [info script]] load.tcl]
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
# Each flop's centre is kept as u along the scan pin edge and v toward it, so
# the ordering below treats that edge as north. For the west edge u is y and
# v is minus x.
if {$scan_pin_edge ni {north west}} {
  error "scan_pin_edge is $scan_pin_edge, not north or west"
}
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  set box [$inst getBBox]
  if {$scan_pin_edge eq "north"} {
    set u [expr {([$box xMin] + [$box xMax]) / 2}]
    set v [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set u [expr {([$box yMin] + [$box yMax]) / 2}]
    set v [expr {-([$box xMin] + [$box xMax]) / 2}]
  }
  dict lappend flops_by_clock $port [list $inst $u $v]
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

# Tell whether a flop may not end a chain
proc avoided {inst} {
  global scan_avoid_last
  foreach pattern $scan_avoid_last {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Split each clock's flops into stripes of equal count along the scan pin edge, one a chain
# Each chain runs away from that edge through one half of its stripe and back
# through the other half, so it starts and ends near the scan pins.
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

# Return the net that feeds a scan input's loads, creating one if the port has none
# Where buffer_scan_inputs is set, a port that synthesis left unread has a net
# without loads and no port buffer, so it gets one here beside its pin.
proc scan_input_net {name} {
  global block buffer_scan_inputs port_buffer dbu
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  if {!$buffer_scan_inputs} {
    return $net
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
if {$scan_report_style eq "table"} {
  puts $report [format "%-6s %-8s %6s  %-50s %s" chain clock length first last]
}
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
  if {$scan_report_style eq "table"} {
    puts $report [format "%-6d %-8s %6d  %-50s %s" $chain $port [llength $order] [$first getName] [$last getName]]
  } else {
    puts $report "chain $chain: [llength $order] flops, [$first getName] to [$last getName]"
  }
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

# Build the scan enable tree along the chains
# Consecutive flops of a chain lie close together, so each group of them gets its own
# buffer at its centre, and so on up to the port. Repair skips the enable while it is
# held by case analysis, and its own fanout repair would string the buffers in series.
if {$scan_enable_tree} {
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
  set sinks {}
  foreach iterm [$enable_net getITerms] {
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  foreach {chain port order} $chains {
    foreach inst $order {
      lappend sinks [$inst findITerm SE]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $scan_enable_fanout} {
    set inputs {}
    for {set first 0} {$first < [llength $sinks]} {incr first $scan_enable_fanout} {
      set group [lrange $sinks $first [expr {$first + $scan_enable_fanout - 1}]]
      set name "scan_enable_tree_${level}_[llength $inputs]"
      # Name the net apart from its buffer, because Verilog and SPEF readers take the two for one object.
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr buffers
    }
    set sinks $inputs
    incr level
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
  }
  puts "Built the scan enable tree: $buffers buffers in $level levels"
}

# Connect the supplies of the new scan input buffers
if {$buffer_scan_inputs} {
  global_connect
}

save_database 3_2_scan
