# Netlist ECO procedures

# These follow release 1.1's logic stage, whose script stays as it was built so
# that its stage rebuilds from its inputs. Cells go into ::eco_added, new
# registers with their clock into ::eco_new_flops, and re-driven registers into
# ::eco_changed.
set eco_added {}
set eco_changed {}
set eco_new_flops {}
set eco_flop_master SDFHx1_ASAP7_75t_L
# Each ECO names its gates and nets with a prefix of its own, since earlier
# ECOs on the same database used theirs.
set eco_prefix eco_

# Give a register name the escapes that the database keeps from the netlist
proc eco_escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $::eco_prefix${name}_net]
  if {$net eq "NULL"} {
    error "a net $::eco_prefix${name}_net is already in the database"
  }
  return $net
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Add a cell whose output Y drives a new net, and return that net
proc eco_gate {name master inputs} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $::eco_prefix$name]
  if {$inst eq "NULL"} {
    error "an instance $::eco_prefix$name is already in the database"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [eco_new_net $name]
  [$inst findITerm Y] connect $net
  lappend ::eco_added $inst
  return $net
}

# Add a scan flop under the name synthesis gives the register, and return its QN net
proc eco_flop {name domain} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $::eco_flop_master] [eco_escaped $name]]
  if {$inst eq "NULL"} {
    error "an instance $name is already in the database"
  }
  set net [eco_new_net [string map {. _ [ _ ] _} $name]_qn]
  [$inst findITerm QN] connect $net
  lappend ::eco_added $inst
  lappend ::eco_new_flops $inst $domain
  return $net
}

# Connect a new flop's D, and its SI until the chains are stitched, as the flow's scan swap does
proc eco_flop_d {name net} {
  set inst [eco_find_inst $name]
  [$inst findITerm D] connect $net
  [$inst findITerm SI] connect $net
}

# Drive an existing register's D pin from a new net
proc eco_move_d {reg net} {
  set term [[eco_find_inst $reg] findITerm D]
  $term disconnect
  $term connect $net
  lappend ::eco_changed $reg
}

# Return the kinds of load behind a buffer tree: scan for scan inputs, logic for the rest
proc eco_load_kinds {net} {
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      dict set kinds scan 1
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set kinds [dict merge $kinds [eco_load_kinds [[$inst findITerm Y] getNet]]]
    } else {
      dict set kinds logic 1
    }
  }
  return $kinds
}

# Move every functional load of a net to another net
# Scan inputs, and buffers that feed only scan inputs, stay, so the chains shift
# as before. A buffer that feeds a scan input and logic alike stops the stage.
proc eco_move_loads {from to} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $::eco_added [$iterm getInst]] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set kinds [dict keys [eco_load_kinds [[$inst findITerm Y] getNet]]]
      if {$kinds eq "scan"} {
        continue
      }
      if {[llength $kinds] > 1} {
        error "buffer [$inst getName] on [$from getName] feeds a scan input and logic"
      }
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  if {$moved == 0} {
    error "[$from getName] has no functional load to move"
  }
  return $moved
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place each new cell at the centre of the placed cells it connects to
# Nets with many pins (resets, selects) would pull every cell to one point, so they are left out.
proc eco_place_added {} {
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $::eco_added {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" || [[$other_inst getMaster] isBlock]} {
            continue
          }
          lassign [eco_centre $other_inst] other_x other_y
          incr x $other_x
          incr y $other_y
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_added {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "no placed neighbour for [$inst getName]"
    }
  }
}

# Hang a new register on the clock leaf of an existing one of the same clock
proc eco_hang_clock {name beside} {
  set net [eco_pin_net $beside CLK]
  [[eco_find_inst $name] findITerm CLK] connect $net
  return $net
}

# Find the scan inputs that a chain net reaches, through any hold or port buffers
proc eco_next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[eco_next_scan_pins [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Trace a chain from its scan input port
proc eco_chain_order {chain} {
  set term [[ord::get_db_block] findBTerm "$::scan_in_port\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no net on scan input $chain"
  }
  set net [$term getNet]
  set order {}
  while {1} {
    set pins [eco_next_scan_pins $net]
    if {[llength $pins] > 1} {
      error "chain $chain branches after [llength $order] flops"
    }
    if {[llength $pins] == 0} {
      return $order
    }
    set inst [[lindex $pins 0] getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Stitch each new register into a chain of its clock after the nearest chain flop
# A new register never becomes the last of a chain, so the scan outputs keep their drivers.
proc eco_stitch {start_chains report_file} {
  set chain_clock {}
  foreach {port first count} $::scan_chains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      dict set chain_clock $chain $port
      set order($chain) [eco_chain_order $chain]
      puts "Chain $chain on $port: [llength $order($chain)] flops before the ECO"
    }
  }
  set inserted {}
  foreach {inst domain} $::eco_new_flops {
    lassign [eco_centre $inst] x y
    set best ""
    foreach chain [dict keys $chain_clock] {
      if {[dict get $chain_clock $chain] ne $domain} {
        continue
      }
      foreach flop [lrange $order($chain) 0 end-1] {
        lassign [eco_centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $chain $flop $distance]
        }
      }
    }
    if {$best eq ""} {
      error "no chain of $domain for [$inst getName]"
    }
    lassign $best chain after
    set successor [eco_next_scan_pins [[$after findITerm QN] getNet]]
    if {[llength $successor] != 1} {
      error "chain $chain has no single flop after [$after getName]"
    }
    set link [$successor getNet]
    $successor disconnect
    $successor connect [[$inst findITerm QN] getNet]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $link
    [$inst findITerm SE] connect [[$after findITerm SE] getNet]
    dict lappend inserted $chain [$inst getName]
    set order($chain) [eco_chain_order $chain]
    puts "Stitched [$inst getName] into chain $chain after [$after getName]"
  }

  # Write the chain table with the new lengths
  set file [open $start_chains]
  set rows [split [string trimright [read $file]] "\n"]
  close $file
  set report [open $report_file w]
  foreach row $rows {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> chain port length first last] && [info exists order($chain)]} {
      set flops $order($chain)
      set added [expr {[dict exists $inserted $chain] ? [llength [dict get $inserted $chain]] : 0}]
      if {[llength $flops] != $length + $added} {
        error "chain $chain traces to [llength $flops] flops, and the start report says $length with $added added"
      }
      set row [format "%-6d %-8s %6d  %-50s %s" $chain $port [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      puts "Chain $chain on $port: [llength $flops] flops after the ECO"
    }
    puts $report $row
  }
  close $report
}

# Legalize the new cells alone, with every cell of the start database locked
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# List the cells added and the nets they touch, for routing and the record
proc eco_write_lists {reports} {
  set nets {}
  foreach inst $::eco_added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach reg $::eco_changed {
    dict set nets [[eco_pin_net $reg D] getName] 1
  }
  set file [open [file join $reports eco_nets.txt] w]
  puts $file [join [lsort [dict keys $nets]] "\n"]
  close $file
  set file [open [file join $reports eco_instances.txt] w]
  puts $file [join [lsort [lmap inst $::eco_added {$inst getName}]] "\n"]
  close $file
  set masters {}
  foreach inst $::eco_added {
    dict incr masters [[$inst getMaster] getName]
  }
  set file [open [file join $reports eco_cells.txt] w]
  puts $file "cells added: [llength $::eco_added]"
  puts $file "registers added: [expr {[llength $::eco_new_flops] / 2}]"
  puts $file "registers with a new D input: [llength $::eco_changed]"
  puts $file "nets touched: [dict size $nets]"
  foreach master [lsort [dict keys $masters]] {
    puts $file [format "  %-28s %4d" $master [dict get $masters $master]]
  }
  close $file
  puts "Added [llength $::eco_added] cells; [dict size $nets] nets to route"
  return [dict keys $nets]
}

# Drop the wires of the touched nets, so that incremental global routing gives them new guides
proc eco_drop_wires {names} {
  set dropped 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "Dropped the wires of $dropped routed nets"
}
