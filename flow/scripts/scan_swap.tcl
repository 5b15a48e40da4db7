# Scan swap stage (reads 2_1_floorplan.odb; writes 2_2_scan.odb)

source [file join [file dirname [info script]] load.tcl]
load_database 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# Collect the flops to swap
set flops {}
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
    continue
  }
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    puts "Leaving [$inst getName] unscanned"
  } else {
    lappend flops $inst
  }
}

# Replace each flop by its scan twin of the same drive
# SI joins D until the chains are stitched, so the flop captures the same data in
# both modes and the placer sees no extra net.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin_name [string map {DFFHQNx SDFHx} [[$inst getMaster] getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that every flop outside the skip list has been swapped
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match DFF* [$master getName]]} {
    foreach pattern $scan_skip {
      if {[string match $pattern [$inst getName]]} {
        set master ""
      }
    }
    if {$master ne ""} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
  }
}

save_database 2_2_scan
