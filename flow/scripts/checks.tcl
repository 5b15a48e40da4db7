# Flow checks

# Read an SDC and stop at a name that matches nothing
proc read_sdc_strict {file} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $file} result]
  rename ::sta::sta_warn ""
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$file: $result"
  }
  puts "Read $file"
}

# Stop at an unconstrained endpoint or any other setup fault
proc require_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked timing"
  }
  puts "check_setup is clean"
}

# Stop at a macro off the grid, outside the core or overlapping another
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isPlaced]} {
      puts "Macro $name is not placed"
      incr faults
      continue
    }
    foreach value $corners {
      if {$value % $grid != 0} {
        puts "Macro $name is off the manufacturing grid"
        incr faults
        break
      }
    }
    lassign $corners x1 y1 x2 y2
    if {($x1 - [$core xMin]) % $site_width != 0} {
      puts "Macro $name is off the site grid"
      incr faults
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      puts "Macro $name lies outside the core"
      incr faults
    }
    foreach {other other_box} $boxes {
      lassign $other_box u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        puts "Macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $corners
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
  puts "[expr {[llength $boxes] / 2}] macros are placed legally"
}

# Stop at a supply net off the grid or a supply pin left open
proc require_connected_supplies {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are open"
  }
  puts "Every supply pin is connected"
}
