# Flat timing session

source [file join flow scripts checks.tcl]

# Return an environment setting, or its default when unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting BUILD build]
set top_dir [setting TOP_DIR [file join $build imlay_frr]]
set lane_dir [setting LANE_DIR [file join $build frr_lane]]
set out_dir [setting OUT_DIR [file join $build flat]]
set corner [setting CORNER SS]
set mode [setting MODE func]
# LEVEL lane times the partition alone, which the clock report needs for the wire behind its clock pin.
set level [setting LEVEL flat]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set design [expr {$level eq "lane" ? "frr_lane" : "imlay_frr"}]
# TOP_VARIANT names a top other than release 1.0's, whose documents take its name. Release 1.0's
# top has none, so its documents keep theirs.
set variant [setting TOP_VARIANT ""]
set variants {
  eco {
    name imlay_frr-eco
    title "release 1.1"
    about {
      "This report covers the top of release 1.1 (``imlay_frr-eco``), which the drain ECO made from the"
      "routed top of release 1.0. The partition is that of release 1.0, which the ECO left unchanged."
    }
  }
  power {
    name imlay_frr-power
    title "release 1.2"
    about {
      "This report covers the top of release 1.2 (``imlay_frr-power``), which the power ECO made from the"
      "routed top of release 1.1 by gating the counter RAMs' clocks. The partition is that of release 1.0."
    }
  }
}
set sdc_file [setting SDC [file join constraints $design $mode.sdc]]

proc check_settings {} {
  global corner mode level variant variants
  if {$variant ne "" && ![dict exists $variants $variant]} {
    error "TOP_VARIANT must be empty or one of [dict keys $variants], not $variant"
  }
  if {$corner ni {SS FF}} {
    error "CORNER must be SS or FF, not $corner"
  }
  if {$mode ni {func shift}} {
    error "MODE must be func or shift, not $mode"
  }
  if {$level ni {flat lane}} {
    error "LEVEL must be flat or lane, not $level"
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  return $path
}

# Read the cell and memory views of the corner
# Every threshold flavour is read, so that a netlist with SLVT cells still links.
proc read_views {} {
  global corner vt_flavors macro_masters platform_dir
  set vt_flavors {L R SL}
  set macro_masters {fakeram7_256x32 fakeram_256x128 fakeregfile_64x64}
  uplevel #0 [list source [file join flow scripts libraries.tcl]]
  # Silence the kit's output-port timing groups (STA-1212), as the flow does.
  suppress_msg 1212
  foreach file [liberty_files $corner] {
    read_liberty [require_file $file]
  }
  puts "Read the $corner cell and memory views"
}

# Read both netlists and link the top, so each partition is its netlist and not its timing view
proc read_netlists {} {
  global level design top_dir lane_dir lanes
  read_verilog [require_file [file join $lane_dir 6_final.v]]
  if {$level eq "flat"} {
    read_verilog [require_file [file join $top_dir 6_final.v]]
  }
  if {![link_design $design]} {
    error "link_design $design failed"
  }
  puts "Linked $design"

  if {$level eq "flat"} {
    foreach lane $lanes {
      set cell [get_cells -quiet $lane]
      if {[llength $cell] != 1} {
        error "$design has no partition instance $lane"
      }
      if {![get_property $cell is_hierarchical]} {
        error "$lane is linked to a timing view, not to the partition netlist"
      }
    }
  }

  # Physical cells have no timing view, and any other cell without one is a fault
  set boxes {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    if {[get_property $cell liberty_cell] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
      lappend boxes [get_full_name $cell]
    }
  }
  if {[llength $boxes] > 0} {
    error "[llength $boxes] cells have no timing view, e.g. [lindex $boxes 0]"
  }
}

# Read the top's wires and each partition copy's own
proc read_parasitics {} {
  global level corner top_dir lane_dir lanes
  if {$level eq "flat"} {
    read_spef [require_file [file join $top_dir 6_final_$corner.spef]]
    foreach lane $lanes {
      read_spef -path $lane [require_file [file join $lane_dir 6_final_$corner.spef]]
    }
  } else {
    read_spef [require_file [file join $lane_dir 6_final_$corner.spef]]
  }
  puts "Read the $corner parasitics"
}

# Stop at a driver that has loads but no extracted wire
# Unconnected outputs (memory read bits, dummy clock loads) have nothing to annotate.
proc require_annotated {} {
  set report [sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no count"
  }
  if {$partial > 0} {
    error "$partial drivers are partly annotated"
  }
  if {$count > 10000} {
    error "$count drivers have no parasitics"
  }
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne $name} {
        lappend missing $name
        break
      }
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] driven nets have no parasitics, e.g. [lindex $missing 0]"
  }
  puts "Every driven net is annotated ($count drivers without a load)"
}

# Read the mode's constraints on the built tree
proc read_mode {} {
  global sdc_file mode
  set ::clock_tree_built 1
  read_sdc_strict [require_file $sdc_file]
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} {
    hold_scan_enables
  }
  puts "Constraints of $mode with propagated clocks"
}

# Hold the scan flops' own enables in shift, in place of scan_en
# OpenSTA cuts a clock gate's clock arc once case analysis holds the gate's
# test enable, which leaves every register behind a gate untimed. The gates'
# test enables are left free, so their clocks pass in either state. scan_en
# stays static through the mode, as its case analysis said, so no path starts there.
proc hold_scan_enables {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set enables {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend enables $pin
    }
  }
  if {[llength $enables] == 0} {
    error "shift mode found no scan flop enable to hold"
  }
  set_case_analysis 1 $enables
  puts "Shift holds [llength $enables] scan flop enables at 1, and no clock gate's"
}

proc load_flat {} {
  global level corner mode out_dir top_dir
  check_settings
  puts "Loading $level timing at $corner in $mode"
  if {$level eq "flat"} {
    puts "Top [top_name] from $top_dir"
  }
  file mkdir $out_dir
  read_views
  read_netlists
  read_parasitics
  read_mode
  require_annotated
}

# Return the name of the top that the run reads
proc top_name {} {
  global variant variants
  if {$variant eq ""} {
    return imlay_frr
  }
  return [dict get $variants $variant name]
}

# Return the path of a generated document, by the variant
proc document_file {base} {
  global variant
  if {$variant eq ""} {
    return [file join doc $base.rst]
  }
  return [file join doc ${base}_$variant.rst]
}

# Return the first lines of a generated document: its source, title and, for a variant, the top it covers
proc document_head {script target heading title} {
  global variant variants
  check_settings

  # Stop where the results come from another top than the variant's
  if {![string match "[top_name] (*" $heading]} {
    error "the results are of $heading, not of [top_name]"
  }
  if {$variant ne ""} {
    set target $variant-$target
    set title "$title, [dict get $variants $variant title]"
  }
  set lines [list ".. Generated by scripts/$script (make $target) from the routed builds $heading. Do not edit." ""]
  lappend lines $title [string repeat "=" [string length $title]] ""
  if {$variant ne ""} {
    lappend lines {*}[dict get $variants $variant about] ""
  }
  return $lines
}

# Return the routed builds that a generated document was made from, by their final stamps
proc build_label {} {
  global top_dir lane_dir
  set names {}
  foreach {design dir} [list [top_name] $top_dir frr_lane $lane_dir] {
    set stamp [file join $dir stamps 6_final]
    if {[file readable $stamp]} {
      set channel [open $stamp]
      set text [string range [string trim [read $channel]] 0 11]
      close $channel
      lappend names "$design (6_final stamp $text)"
    } else {
      set netlist [require_file [file join $dir 6_final.v]]
      lappend names "$design (6_final.v of [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
    }
  }
  return [join $names " and "]
}

# Return the lines of a results file, each a Tcl list
proc read_results {file} {
  set channel [open [require_file $file]]
  set text [string trim [read $channel]]
  close $channel
  if {$text eq ""} {
    error "$file is empty"
  }
  return [split $text "\n"]
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "Wrote $file"
}

# Return the lines of a simple reStructuredText table
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return $lines
}

# Run the body, then end with PASS, or with FAIL and the reason that the body returned or raised
proc run_check {name body} {
  set code [catch {uplevel 1 $body} result]
  if {$code == 1 || ($code != 0 && $code != 2) || $result ne ""} {
    puts "FAIL $name: $result"
    exit 1
  }
  puts "PASS $name"
  exit 0
}
