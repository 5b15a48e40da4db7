# Drain ECO logic stage (env SETTINGS, BUILD, START_ODB; writes eco_1_logic.odb and reports/eco_cells.txt)

source [file join flow scripts load.tcl]
set_thread_count $threads
read_db $::env(START_ODB)
read_timing_views
set block [ord::get_db_block]

# Start incremental global routing from the signed-off routes
# Only the nets that the patch touches get new guides at its end.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -start_incremental
set db [ord::get_db]
set reports [file join $build_dir reports]
set added {}
set changed {}
set new_flops {}
set flop_master SDFHx1_ASAP7_75t_L

# Give a register name the escapes that the database keeps from the netlist
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no net on port $name"
  }
  return [$term getNet]
}

# The net behind an input port's buffer, which the new logic reads, so that
# every port keeps its buffer between it and the logic
proc buffered_port_net {name} {
  set buffers {}
  foreach iterm [[port_net $name] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "port $name drives [llength $buffers] buffers, not one"
  }
  return [[[lindex $buffers 0] findITerm Y] getNet]
}

proc new_net {name} {
  return [odb::dbNet_create $::block eco_${name}_net]
}

# Add a cell whose output Y drives a new net, and return that net
proc gate {name master inputs} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell eco_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $name]
  [$inst findITerm Y] connect $net
  lappend ::added $inst
  return $net
}

# Add a scan flop under the name synthesis gives the register, and return its QN net
# D is connected later, because most of these registers feed their own next state.
proc flop {name domain} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::flop_master] [escaped $name]]
  set net [new_net [string map {. _ [ _ ] _} $name]_qn]
  [$inst findITerm QN] connect $net
  lappend ::added $inst
  lappend ::new_flops $inst $domain
  return $net
}

# Connect a new flop's D, and its SI until the chains are stitched, as the flow's scan swap does
proc flop_d {name net} {
  set inst [find_inst $name]
  [$inst findITerm D] connect $net
  [$inst findITerm SI] connect $net
}

# Drive an existing register's D pin from a new net, keeping its old net as an input of the patch
proc move_d {reg net} {
  set term [[find_inst $reg] findITerm D]
  $term disconnect
  $term connect $net
  lappend ::changed $reg
}

# Read the registers and ports the patch starts from (QN gives each register's complement)
set core_reset_b [pin_net core_reset_n_reg QN]
set idle_b [pin_net {u_command_engine.state[0]_reg} QN]
set dispatch_b [pin_net {u_command_engine.state[3]_reg} QN]
set request_sync_b [pin_net u_command_engine.request_sync_reg QN]
set core_reset_flag_b [pin_net core_reset_flag_reg QN]
set apb_reset_b [pin_net apb_reset_n_reg QN]
set write_accept_b [pin_net u_apb_regs.write_accept_reg QN]
set core_reset_sync_b [pin_net u_apb_regs.core_reset_sync_reg QN]
set ready_b [pin_net apb_ready_reg QN]
set apb_sel [buffered_port_net apb_sel]
set apb_enable [buffered_port_net apb_enable]
set apb_write [buffered_port_net apb_write]
for {set bit 2} {$bit < 12} {incr bit} {
  set addr($bit) [buffered_port_net "apb_addr\[$bit\]"]
}
for {set bit 0} {$bit < 3} {incr bit} {
  set wdata($bit) [buffered_port_net "apb_wdata\[$bit\]"]
}

# Core: opcode bit 2, captured with the other opcode bits when a command starts
set opcode2_b [flop {u_command_engine.opcode[2]_reg} clk]
set command_opcode2_b [flop {command_opcode[2]_reg} apb_clk]
set core_reset_flag [gate core_reset_flag INVx1_ASAP7_75t_R [list A $core_reset_flag_b]]
set start_b [gate start_b OR3x1_ASAP7_75t_R [list A $idle_b B $request_sync_b C $core_reset_flag]]
set start [gate start NOR3x1_ASAP7_75t_R [list A $idle_b B $request_sync_b C $core_reset_flag]]
flop_d {u_command_engine.opcode[2]_reg} [gate opcode2_next OAI22x1_ASAP7_75t_R \
  [list A1 $start_b A2 $command_opcode2_b B1 $start B2 $opcode2_b]]

# Core: drain load, and the mask's hold and load selects (both active low)
set drain_load [gate drain_load NOR2x1_ASAP7_75t_R [list A $dispatch_b B $opcode2_b]]
set mask_hold_b [gate mask_hold_b OR2x2_ASAP7_75t_R [list A $core_reset_b B $drain_load]]
set mask_load_b [gate mask_load_b OR3x1_ASAP7_75t_R [list A $core_reset_b B $dispatch_b C $opcode2_b]]

# Core: mask registers and the valid flag
for {set bit 0} {$bit < 64} {incr bit} {
  set mask_b($bit) [flop "drain_mask\[$bit\]_reg" clk]
  flop_d "drain_mask\[$bit\]_reg" [gate "drain_mask_${bit}_next" OAI22x1_ASAP7_75t_R \
    [list A1 $mask_hold_b A2 $mask_b($bit) B1 $mask_load_b B2 [pin_net "table_data\[$bit\]_reg" QN]]]
}
set valid_b [flop drain_valid_reg clk]
flop_d drain_valid_reg [gate drain_valid_next OAI21x1_ASAP7_75t_R [list A1 $mask_hold_b A2 $valid_b B $mask_load_b]]

# Core: clear the drained ports in the vector to the lane boundary registers
# The monitor's live net also feeds its own debounce and the counter capture, so
# only the branches that lead to boundary registers alone are moved behind the gate.
proc boundary_only {net bit} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [regexp {^lane_live\\?\[(\d+)\\?\]_reg$} $name -> index]} {
      if {$index % 64 != $bit} {
        return 0
      }
    } elseif {[string match BUF* $master]} {
      if {![boundary_only [[$inst findITerm Y] getNet] $bit]} {
        return 0
      }
    } else {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

proc cut_boundary {net bit mask_net} {
  set moved {}
  set mixed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^lane_live\\?\[(\d+)\\?\]_reg$} $name -> index] && [[$iterm getMTerm] getName] eq "D"} {
      lappend moved $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {[boundary_only $out $bit]} {
        lappend moved $iterm
      } else {
        lappend mixed $out
      }
    }
  }
  set gates 0
  if {[llength $moved] > 0} {
    set gated [gate "lane_live_next_${bit}_[incr ::boundary_gates]" AND2x2_ASAP7_75t_R [list A $net B $mask_net]]
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $gated
    }
    incr gates
  }
  foreach out $mixed {
    incr gates [cut_boundary $out $bit $mask_net]
  }
  return $gates
}

set and_gates 0
set boundary_gates 0
for {set bit 0} {$bit < 64} {incr bit} {
  # Walk up the boundary buffers to the monitor's live net
  set roots {}
  foreach index [list $bit [expr {$bit + 64}] [expr {$bit + 128}] [expr {$bit + 192}]] {
    set net [pin_net "lane_live\[$index\]_reg" D]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "lane_live\[$index\]_reg/D has no driver"
      }
      set driver_inst [$driver getInst]
      if {![string match BUF* [[$driver_inst getMaster] getName]]} {
        break
      }
      set net [[$driver_inst findITerm A] getNet]
    }
    lappend roots $net
  }
  if {[llength [lsort -unique $roots]] != 1} {
    error "the four boundary registers of live bit $bit have different roots"
  }
  incr and_gates [cut_boundary [lindex $roots 0] $bit $mask_b($bit)]
}
puts "Gated the boundary branches of the 64 live bits with $and_gates AND gates"

# APB: access phases and reset
set ready [gate ready INVx1_ASAP7_75t_R [list A $ready_b]]
set sample [gate sample AND2x2_ASAP7_75t_R [list A $apb_sel B [gate access_b NAND2x1_ASAP7_75t_R [list A $apb_enable B $ready]]]]
set complete [gate complete AND3x1_ASAP7_75t_R [list A $apb_sel B $apb_enable C $ready]]
set apb_reset_n [gate apb_reset_n INVx1_ASAP7_75t_R [list A $apb_reset_b]]
set write_b [gate write_b INVx1_ASAP7_75t_R [list A $apb_write]]
set write_accept [gate write_accept INVx1_ASAP7_75t_R [list A $write_accept_b]]

# APB: word decode for COMMAND (0x010), STATUS (0x011) and DRAIN_LO and DRAIN_HI (0x01E, 0x01F)
set upper [gate upper OR5x1_ASAP7_75t_R [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) E $addr(7)]]
set upper_b [gate upper_b INVx1_ASAP7_75t_R [list A $upper]]
set middle_b [gate middle_b OR4x1_ASAP7_75t_R [list A $addr(5) B $addr(4) C $addr(3) D $upper]]
set addr6_b [gate addr6_b INVx1_ASAP7_75t_R [list A $addr(6)]]
set addr2_b [gate addr2_b INVx1_ASAP7_75t_R [list A $addr(2)]]
set is_command [gate is_command NOR3x1_ASAP7_75t_R [list A $middle_b B $addr6_b C $addr(2)]]
set is_status [gate is_status NOR3x1_ASAP7_75t_R [list A $middle_b B $addr6_b C $addr2_b]]
set is_drain [gate is_drain AND5x1_ASAP7_75t_R [list A $addr(6) B $addr(5) C $addr(4) D $addr(3) E $upper_b]]

# APB: DRAIN_VALID through its two-flop synchronizer
set stage1_b [flop u_apb_regs.u_drain_valid_sync.stage1_reg apb_clk]
flop_d u_apb_regs.u_drain_valid_sync.stage1_reg [gate drain_valid INVx1_ASAP7_75t_R [list A $valid_b]]
set valid_sync_b [flop u_apb_regs.drain_valid_sync_reg apb_clk]
flop_d u_apb_regs.drain_valid_sync_reg [gate drain_valid_stage1 INVx1_ASAP7_75t_R [list A $stage1_b]]
set valid_sync [gate drain_valid_sync INVx1_ASAP7_75t_R [list A $valid_sync_b]]

# APB: read data of DRAIN_LO, DRAIN_HI and STATUS bit 4
# The mask is read only while the synchronized valid flag is set, which qualifies its crossing.
set read_open [gate read_open AND4x1_ASAP7_75t_R [list A $apb_reset_n B $sample C $write_b D $valid_sync]]
set read_drain [gate read_drain AND2x2_ASAP7_75t_R [list A $read_open B $is_drain]]
set read_low_b [gate read_low_b NAND2x1_ASAP7_75t_R [list A $read_drain B $addr2_b]]
set read_high_b [gate read_high_b NAND2x1_ASAP7_75t_R [list A $read_drain B $addr(2)]]
set read_status [gate read_status AND2x2_ASAP7_75t_R [list A $read_open B $is_status]]
for {set bit 0} {$bit < 32} {incr bit} {
  set reg "apb_rdata\[$bit\]_reg"
  set old [pin_net $reg D]
  set word [gate "read_mask_$bit" OAI22x1_ASAP7_75t_R \
    [list A1 $read_low_b A2 $mask_b($bit) B1 $read_high_b B2 $mask_b([expr {$bit + 32}])]]
  if {$bit == 4} {
    move_d $reg [gate "read_data_$bit" OR3x1_ASAP7_75t_R [list A $old B $word C $read_status]]
  } else {
    move_d $reg [gate "read_data_$bit" OR2x2_ASAP7_75t_R [list A $old B $word]]
  }
}

# APB: refuse opcodes 5 to 7, and opcode 4 while the core is in reset
set core_reset_sync [gate core_reset_sync INVx1_ASAP7_75t_R [list A $core_reset_sync_b]]
set refusal_cause [gate refusal_cause OR3x1_ASAP7_75t_R [list A $core_reset_sync B $wdata(1) C $wdata(0)]]
set refused [gate refused AND4x1_ASAP7_75t_R [list A $apb_write B $is_command C $wdata(2) D $refusal_cause]]
set drain_read_b [gate drain_read_b NAND2x1_ASAP7_75t_R [list A $is_drain B $write_b]]
set refused_sample [gate refused_sample AND3x1_ASAP7_75t_R [list A $apb_reset_n B $sample C $refused]]
set old [pin_net apb_slverr_reg D]
move_d apb_slverr_reg [gate slverr_next AO21x1_ASAP7_75t_R [list A1 $old A2 $drain_read_b B $refused_sample]]
set old [pin_net u_apb_regs.write_accept_reg D]
move_d u_apb_regs.write_accept_reg [gate write_accept_next AND2x2_ASAP7_75t_R \
  [list A $old B [gate refused_b NAND2x1_ASAP7_75t_R [list A $sample B $refused]]]]

# APB: start a command for opcode 4, whose low bits the old decode reads as no command
set low_zero [gate low_zero NOR2x1_ASAP7_75t_R [list A $wdata(1) B $wdata(0)]]
set drain_opcode [gate drain_opcode AND2x2_ASAP7_75t_R [list A $wdata(2) B $low_zero]]
set drain_start [gate drain_start AND5x1_ASAP7_75t_R \
  [list A $apb_reset_n B $complete C $write_accept D $is_command E $drain_opcode]]
set drain_start_b [gate drain_start_b INVx1_ASAP7_75t_R [list A $drain_start]]
foreach reg {request_reg u_apb_regs.command_busy_reg} {
  set old [pin_net $reg D]
  move_d $reg [gate "[string map {u_apb_regs. {}} $reg]_next" OR2x2_ASAP7_75t_R [list A $old B $drain_start]]
}
foreach reg {u_apb_regs.aborted_reg u_apb_regs.done_reg u_apb_regs.failed_reg {command_opcode[0]_reg} {command_opcode[1]_reg}} {
  set old [pin_net $reg D]
  move_d $reg [gate "[string map {u_apb_regs. {} [ _ ] {}} $reg]_next" AND2x2_ASAP7_75t_R [list A $old B $drain_start_b]]
}

# APB: COMMAND opcode bit 2
set nonzero [gate opcode_nonzero OR3x1_ASAP7_75t_R [list A $wdata(2) B $wdata(1) C $wdata(0)]]
set command_start [gate command_start AND4x1_ASAP7_75t_R [list A $complete B $write_accept C $is_command D $nonzero]]
set command_start_b [gate command_start_b INVx1_ASAP7_75t_R [list A $command_start]]
set wdata2_b [gate wdata2_b INVx1_ASAP7_75t_R [list A $wdata(2)]]
set opcode2 [gate command_opcode2_select OAI22x1_ASAP7_75t_R \
  [list A1 $command_start_b A2 $wdata2_b B1 $command_start B2 $command_opcode2_b]]
flop_d {command_opcode[2]_reg} [gate command_opcode2_next AND2x2_ASAP7_75t_R [list A $apb_reset_n B $opcode2]]

puts "Added [llength $added] cells, [expr {[llength $new_flops] / 2}] of them registers, and changed the D input of [llength $changed] registers"

# Take out the filler cells, whose sites the new cells take; decap cells stay
remove_fillers

# Place each new cell at the centre of the placed cells it connects to
# Nets with many pins (resets, selects) would pull every cell to one point, so they are left out.
proc centre_of {inst} {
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
      set box [$other_inst getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set centre [centre_of $inst]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "no placed neighbour for [$inst getName]"
  }
}

# Buffer the new nets with many loads, in groups along x
proc buffer_loads {net limit} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    return
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name "[string map {eco_ {} _net {}} [$net getName]]_buffer_[expr {$first / $size}]"
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx4_ASAP7_75t_R] eco_$name]
    set out [new_net $name]
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $out
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
  }
  buffer_loads $net $limit
}

foreach net [list $mask_hold_b $mask_load_b $read_low_b $read_high_b] {
  buffer_loads $net 12
}

# Trace a clock net up through buffers and inverters to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Collect the top-register leaves of each clock
# A leaf qualifies when every load is the clock pin of a top scan flop. Leaves
# of the counter RAMs, of the partitions' boundary registers and behind clock
# gates are left out.
set leaves(clk) {}
set leaves(apb_clk) {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks 0
  set plain 1
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match lane_* $name] || [string match u_boundary* $name]} {
      set plain 0
      break
    }
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {!$plain || $sinks == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set port [clock_port $net]
  if {[info exists leaves($port)]} {
    lappend leaves($port) [list $net [expr {$x / $sinks}] [expr {$y / $sinks}] $sinks]
  }
}
puts "Top-register leaves: [llength $leaves(clk)] of clk, [llength $leaves(apb_clk)] of apb_clk"

# Hang each new register on the nearest leaf of its clock, at most four on one leaf
set leaf_limit 4
set leaf_report [open [file join $reports eco_clock_leaves.txt] w]
puts $leaf_report [format "%-44s %-8s %-40s %6s %8s" register clock leaf sinks distance]
foreach {inst domain} $new_flops {
  set box [$inst getBBox]
  set flop_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set flop_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves($domain) {
    lassign $leaf net leaf_x leaf_y sinks
    set name [$net getName]
    if {[info exists taken($name)] && $taken($name) >= $leaf_limit} {
      continue
    }
    set distance [expr {abs($leaf_x - $flop_x) + abs($leaf_y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free $domain leaf for [$inst getName]"
  }
  set net [lindex $best 0]
  [$inst findITerm CLK] connect $net
  incr taken([$net getName])
  puts $leaf_report [format "%-44s %-8s %-40s %6d %8.1f" [$inst getName] $domain [$net getName] [lindex $best 3] \
    [expr {$best_distance / 1000.0}]]
}
close $leaf_report

# Find the scan input that a chain net reaches, through any hold or port buffers
proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[next_scan_pin [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# Trace each top chain from its scan input
proc chain_order {chain} {
  set net [port_net "$::scan_in_port\[$chain\]"]
  set order {}
  while {1} {
    set pins [next_scan_pin $net]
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Stitch the new registers into the chains of their clock, each beside the nearest chain flop
# A new register goes in after that flop, so no chain gains a new last flop.
set chain_clock {}
foreach {port first count} $scan_chains {
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    dict set chain_clock $chain $port
    set order($chain) [chain_order $chain]
    puts "Chain $chain on $port: [llength $order($chain)] flops before the ECO"
  }
}
set inserted {}
foreach {inst domain} $new_flops {
  lassign [centre $inst] x y
  set best ""
  foreach chain [dict keys $chain_clock] {
    if {[dict get $chain_clock $chain] ne $domain} {
      continue
    }
    foreach flop [lrange $order($chain) 0 end-1] {
      lassign [centre $flop] flop_x flop_y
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
  dict lappend inserted $chain [list $after $inst]
}
foreach chain [dict keys $inserted] {
  foreach pair [dict get $inserted $chain] {
    lassign $pair after inst
    # Take the successor's scan input net, after any hold buffers
    set successor [next_scan_pin [[$after findITerm QN] getNet]]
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
  }
  set order($chain) [chain_order $chain]
}

# Write the chain table with the new lengths
set start_chains [file join [file dirname $::env(START_ODB)] reports scan_chains.txt]
set file [open $start_chains]
set rows [split [string trimright [read $file]] "\n"]
close $file
set report [open [file join $reports scan_chains.txt] w]
foreach row $rows {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> chain port length first last] && [info exists order($chain)]} {
    set flops $order($chain)
    if {[dict exists $inserted $chain] == 0 && [llength $flops] != $length} {
      error "chain $chain traces to [llength $flops] flops, and the start report says $length"
    }
    set row [format "%-6d %-8s %6d  %-50s %s" $chain $port [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts "Chain $chain on $port: [llength $flops] flops after the ECO"
  }
  puts $report $row
}
close $report

# Legalize the new cells alone, with every cell of the start database locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# List the cells added and the nets they touch, for routing and the record
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      dict set nets [$net getName] 1
    }
  }
}
set file [open [file join $reports eco_nets.txt] w]
puts $file [join [lsort [dict keys $nets]] "\n"]
close $file
set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
set file [open [file join $reports eco_instances.txt] w]
puts $file [join [lsort [lmap inst $added {$inst getName}]] "\n"]
close $file
set file [open [file join $reports eco_cells.txt] w]
puts $file "cells added: [llength $added]"
puts $file "registers added: [expr {[llength $new_flops] / 2}]"
puts $file "registers with a new D input: [llength $changed]"
puts $file "nets touched: [dict size $nets]"
foreach master [lsort [dict keys $masters]] {
  puts $file [format "  %-28s %4d" $master [dict get $masters $master]]
}
close $file
puts "Added [llength $added] cells; [dict size $nets] nets to route"

# Drop the wires of the touched nets and give them new guides
set rerouted 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Dropped the wires of $rerouted routed nets"
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

save_database eco_1_logic
