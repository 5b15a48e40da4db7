# Lane pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Expand bus names into single bits, most significant first
proc bits {names} {
  global block
  set result {}
  foreach name $names {
    set found {}
    foreach term [$block getBTerms] {
      set term_name [$term getName]
      if {$term_name eq $name} {
        lappend found [list -1 $term_name]
      } elseif {[regexp "^$name\\\[(\\d+)\\\]$" $term_name -> index]} {
        lappend found [list $index $term_name]
      }
    }
    if {[llength $found] == 0} {
      error "no port $name"
    }
    foreach entry [lsort -integer -decreasing -index 0 $found] {
      lappend result [lindex $entry 1]
    }
  }
  return $result
}

# Layers and tracks for pins on the north and south edges
set layers {M5 M3}
set track_offset(M5) 0.012
set track_pitch(M5) 0.048
set pin_width(M5) 0.024
set track_offset(M3) 0.009
set track_pitch(M3) 0.036
set pin_width(M3) 0.018
set pin_length 0.2

# Spread pins evenly between two x positions, alternating layers, snapped to their tracks
proc spread {names edge from to} {
  global layers track_offset track_pitch pin_width pin_length die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x [expr {$from + ($index + 0.5) * $step}]
    set track [expr {round(($x - $track_offset($layer)) / $track_pitch($layer))}]
    set x [format %.3f [expr {$track_offset($layer) + $track * $track_pitch($layer)}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $pin_width($layer) $pin_length] -force_to_die_boundary
    incr index
  }
}

set edge_gap 1.0
set middle [expr {$die_width / 2}]

# Place the clock in the middle of the north edge
set clock_x [expr {$track_offset(M5) + round(($middle - $track_offset(M5)) / $track_pitch(M5)) * $track_pitch(M5)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$die_height - $pin_length / 2}]] \
  -pin_size [list $pin_width(M5) $pin_length] -force_to_die_boundary

# Place the counter, scan, liveness and table-write pins west of the clock
# The repair events and write completion go west to the counters and engine, so they lead.
set west_pins [bits {rep_valid rep_port rep_bytes tw_done scan_out scan_in scan_en rst_n live_vector tw_valid tw_target tw_address tw_data}]
spread $west_pins north $edge_gap [expr {$middle - 0.5}]

# Place the header inputs east of the clock
set east_pins [bits {in_valid in_group in_length in_header}]
spread $east_pins north [expr {$middle + 0.5}] [expr {$die_width - $edge_gap}]

# Place the outputs on the south edge in bit order, so the top wires them straight down
set south_pins [bits {out_valid out_data out_bytes out_port out_next_hop out_repaired out_drop}]
spread $south_pins south $edge_gap [expr {$die_width - $edge_gap}]
