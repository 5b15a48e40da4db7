# Stage setup (env SETTINGS, BUILD, optional CORNER or CORNERS; gives build_dir, load_netlist, load_database, save_database)

source $::env(SETTINGS)
source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] checks.tcl]

set build_dir [file join $::env(BUILD) $design]
file mkdir [file join $build_dir reports]
set_thread_count 8

# Read the slow corner unless told otherwise
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
# CORNERS names several corners for one session, the first of them taken as corner
set corners [list $corner]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 0} {
  set corners $::env(CORNERS)
  set corner [lindex $corners 0]
}

# Read the views of one corner, or of each named corner
proc read_timing_views {} {
  global corner corners platform_dir
  source [file join $platform_dir liberty_suppressions.tcl]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
      foreach file [liberty_files $name] {
        read_liberty -corner $name $file
      }
    }
    return
  }
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

# Start from the synthesized netlist
proc load_netlist {} {
  global tech_lef cell_lefs macro_lefs build_dir design
  read_lef $tech_lef
  foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
  }
  read_timing_views
  read_verilog [file join $build_dir 1_synth.v]
  link_design $design
}

# Start from an earlier stage
proc load_database {name} {
  global build_dir
  read_db [file join $build_dir $name.odb]
  read_timing_views
}

# Start from a routed stage with its wires extracted and the signed-off view timed
# extract_parasitics drops the detailed router's patches from the database it runs
# on, so the extraction runs in a session of its own and this one reads its SPEF.
proc load_extracted {name spef} {
  exec env EXTRACT_SOURCE=$name EXTRACT_SPEF=$spef openroad -exit -no_init -threads [ord::thread_count] \
    [file join flow scripts extract.tcl] >@ stdout 2>@ stderr
  load_database $name
  read_spef $spef
  set ::clock_tree_built 1
  read_constraints -keep_held
  set_propagated_clock [all_clocks]
}

proc save_database {name} {
  global build_dir
  write_db [file join $build_dir $name.odb]
  puts "Saved [file join $build_dir $name.odb]"
}

# Read the mode's constraints and wire models (read_constraints ?MODE? ?-keep_held?)
# Unless told to keep them, the inputs in flow_free_inputs are freed, and a
# max_fanout setting is applied.
proc read_constraints {args} {
  global sdc_files flow_mode platform_dir max_fanout
  set mode $flow_mode
  set keep_held 0
  foreach arg $args {
    if {$arg eq "-keep_held"} {
      set keep_held 1
    } else {
      set mode $arg
    }
  }
  read_sdc_strict [dict get $sdc_files $mode]
  source [file join $platform_dir setRC.tcl]
  if {!$keep_held} {
    free_held_inputs
  }
  if {[info exists max_fanout]} {
    set_max_fanout $max_fanout [current_design]
  }
}

# Free the inputs that the mode holds but the flow must buffer and repair
proc free_held_inputs {} {
  global flow_free_inputs held_values
  foreach port $flow_free_inputs {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set held_values($port) [sta::pin_case_logic_value $pin]
    unset_case_analysis [get_ports $port]
    puts "Freed $port for repair"
  }
}

# Hold them again to time the mode as it is signed off
proc hold_freed_inputs {} {
  global held_values
  foreach port [array names held_values] {
    set_case_analysis $held_values($port) [get_ports $port]
  }
}
