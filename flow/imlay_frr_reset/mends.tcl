# Reset mends as cells

# Name the new gates apart from the drain ECO's
set eco_prefix reset_eco_

# Read the registers the mends start from (QN gives each register's complement)
set apb_reset_b [eco_pin_net apb_reset_n_reg QN]
set request_b [eco_pin_net request_reg QN]
set busy_sync_b [eco_pin_net u_apb_regs.engine_busy_sync_reg QN]
set acknowledge_sync_b [eco_pin_net u_apb_regs.acknowledge_sync_reg QN]
set wait_b [eco_pin_net u_apb_regs.wait_engine_reg QN]
set core_reset_b [eco_pin_net core_reset_n_reg QN]
set idle_b [eco_pin_net {u_command_engine.state[0]_reg} QN]
set request_sync_b [eco_pin_net u_command_engine.request_sync_reg QN]

# APB: keep the request of the last two cycles
set seen0_b [eco_flop {u_apb_regs.request_seen[0]_reg} apb_clk]
set seen1_b [eco_flop {u_apb_regs.request_seen[1]_reg} apb_clk]
eco_flop_d {u_apb_regs.request_seen[0]_reg} [eco_gate request INVx1_ASAP7_75t_R [list A $request_b]]
eco_flop_d {u_apb_regs.request_seen[1]_reg} [eco_gate request_seen0 INVx1_ASAP7_75t_R [list A $seen0_b]]

# APB: load a recent request into the busy flag during a reset, and hold it after
# The old next state, (busy | acknowledge) & (in reset | flag), stays as one term.
set recent [eco_gate request_recent NAND3x1_ASAP7_75t_R [list A $request_b B $seen0_b C $seen1_b]]
set apb_reset_n [eco_gate apb_reset_n INVx1_ASAP7_75t_R [list A $apb_reset_b]]
set wait_hold [eco_gate wait_hold NAND2x1_ASAP7_75t_R [list A $apb_reset_n B $wait_b]]
set old [eco_pin_net u_apb_regs.wait_engine_reg D]
eco_move_d u_apb_regs.wait_engine_reg [eco_gate wait_engine_next AO21x1_ASAP7_75t_R \
  [list A1 $recent A2 $wait_hold B $old]]

# Core: mark a command whose request fell before it finished
set withdrawn_b [eco_flop u_command_engine.withdrawn_reg clk]
set idle [eco_gate idle INVx1_ASAP7_75t_R [list A $idle_b]]
set request_sync [eco_gate request_sync INVx1_ASAP7_75t_R [list A $request_sync_b]]
set still_up [eco_gate request_still_up AND2x2_ASAP7_75t_R [list A $withdrawn_b B $request_sync]]
eco_flop_d u_command_engine.withdrawn_reg [eco_gate withdrawn_next NOR3x1_ASAP7_75t_R \
  [list A $core_reset_b B $idle C $still_up]]

# Core: every reader of the synchronized request takes it as low once withdrawn
set live_b [eco_gate request_live_b NAND2x1_ASAP7_75t_R [list A $request_sync B $withdrawn_b]]
puts "Moved [eco_move_loads $request_sync_b $live_b] loads of the synchronized request behind the withdrawal"

# Counters: hold the event register in reset through the lane's reset too
# The event register's D is an AND of the lane's rep_valid and the core reset.
# The lane's reset joins the reset input, so the path from the lane, which is
# long for lanes far from their counters, gains no cell.
proc reset_input {driver} {
  set found {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set source [$net getFirstOutput]
      if {$source eq "NULL"} {
        break
      }
      set inst [$source getInst]
      if {[$inst getName] eq "core_reset_n_reg"} {
        lappend found $iterm
        break
      }
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "[$driver getName] has [llength $found] inputs from the core reset, not one"
  }
  return [lindex $found 0]
}

# A span, register to AND, above which the lane's reset gets a buffer. Driving
# lane 3's span of 176 um, 143 um of routed wire, an INVx2 gave a 341 ps edge at
# SS and an INVx6 252 ps, against the 320 ps limit; lane 2's INVx2, over 104 um,
# gave 93 ps.
set reset_span_um 150
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_reset_b [eco_pin_net u_boundary${lane}.lane_reset_n_reg QN]
  set driver [[eco_pin_net u_counters${lane}.event_valid_reg D] getFirstOutput]
  if {$driver eq "NULL" || ![string match AND2* [[[$driver getInst] getMaster] getName]]} {
    error "u_counters${lane}.event_valid_reg/D is not driven by an AND2"
  }
  set term [reset_input [$driver getInst]]
  set core_reset [$term getNet]
  set lane_reset [eco_gate "lane_reset${lane}" INVx2_ASAP7_75t_R [list A $lane_reset_b]]
  # Over a long span the wire's resistance sets the edge, whatever the inverter's size,
  # so a lane whose boundary register stands far from the AND gets a buffer halfway.
  lassign [eco_centre [eco_find_inst u_boundary${lane}.lane_reset_n_reg]] reg_x reg_y
  lassign [eco_centre [$driver getInst]] and_x and_y
  set span [expr {(abs($reg_x - $and_x) + abs($reg_y - $and_y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$span > $reset_span_um} {
    set lane_reset [eco_gate "lane_reset${lane}_far" BUFx4_ASAP7_75t_R [list A $lane_reset]]
    puts [format "Lane reset of lane %d: %.1f um to the AND, buffered halfway" $lane $span]
  }
  set both [eco_gate "event_reset${lane}" AND2x2_ASAP7_75t_R [list A $core_reset B $lane_reset]]
  $term disconnect
  $term connect $both
  puts "Event register of lane $lane: [[$driver getInst] getName]/[[$term getMTerm] getName] takes both resets"
}
