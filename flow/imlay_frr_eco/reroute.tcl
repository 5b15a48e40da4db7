# Detailed routing of chosen nets on a routed database (gives eco_reroute)
#
# The router runs in a scratch session read from this database's DEF
# (flow/imlay_frr_eco/route_scratch.tcl), where the chosen nets lose their wires
# and are routed incrementally, every other net keeping its wires unless the
# router must clear a violation. A router run inside a session read from the
# database itself crashed (signal 11) after the router finished. Every net whose
# routing differs between the scratch session's input and output DEF is then
# read back into this database, so every other object of the database stays as
# it is. Rule markers left by a round send their nets to a further round, up to
# three rounds.

# Write a list of names, one a line
proc eco_write_list {path names} {
  set file [open $path w]
  if {[llength $names] > 0} {
    puts $file [join $names "\n"]
  }
  close $file
}

proc eco_read_list {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if {$text eq ""} {
    return {}
  }
  return [split $text "\n"]
}

# The routing words of a DEF net entry, from its first ROUTED, FIXED, COVER or NOSHIELD on
proc eco_routing_words {text} {
  set tokens [regexp -all -inline {\S+} $text]
  for {set i 0} {$i < [llength $tokens] - 1} {incr i} {
    if {[lindex $tokens $i] eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER NOSHIELD}} {
      return [lrange $tokens $i end]
    }
  }
  return {}
}

# Split a DEF's VIAS and NETS sections into entries, as a dict of section to
# a dict of name to the entry's text
proc eco_def_entries {def_path {wanted {}}} {
  set file [open $def_path]
  set lines [split [read $file] "\n"]
  close $file
  set entries [dict create vias {} nets {}]
  set section ""
  set entry {}
  set entry_name ""
  foreach line $lines {
    if {$section eq ""} {
      if {[regexp {^VIAS } $line]} {
        set section vias
      } elseif {[regexp {^NETS } $line]} {
        set section nets
      }
      continue
    }
    if {[regexp {^END (VIAS|NETS)} $line]} {
      set section ""
      continue
    }
    if {[llength $entry] == 0} {
      if {![regexp {^\s*-\s+(\S+)} $line -> entry_name]} {
        error "eco_def_entries: unparsed line in the $section section of $def_path: $line"
      }
    }
    lappend entry $line
    if {[string index [string trimright $line] end] eq ";"} {
      if {$section eq "vias" || [dict size $wanted] == 0 || [dict exists $wanted $entry_name]} {
        dict set entries $section $entry_name [join $entry "\n"]
      }
      set entry {}
    }
  }
  return $entries
}

# Build a net's wire from the routing of its DEF entry, as the DEF reader does
# Paths, points with or without an extension, vias and patches (RECT) are read;
# any other routing word stops the stage.
proc eco_encode_wire {net text} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set tokens [regexp -all -inline {\S+} $text]
  set count [llength $tokens]
  set i 0
  while {$i < $count - 1} {
    if {[lindex $tokens $i] eq "+" && [lindex $tokens [expr {$i + 1}]] in {ROUTED FIXED COVER NOSHIELD}} {
      break
    }
    incr i
  }
  if {$i >= $count - 1} {
    return 0
  }
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x 0
  set y 0
  set layer NULL
  set type ROUTED
  set paths 0
  while {$i < $count} {
    set word [lindex $tokens $i]
    if {$word eq ";"} {
      break
    }
    if {$word eq "+" || $word eq "NEW"} {
      if {$word eq "+"} {
        set type [lindex $tokens [expr {$i + 1}]]
        if {$type ni {ROUTED FIXED COVER NOSHIELD}} {
          error "eco_encode_wire: [$net getName] has + $type after its routing"
        }
        incr i
      }
      incr i
      set layer [$tech findLayer [lindex $tokens $i]]
      if {$layer eq "NULL"} {
        error "eco_encode_wire: [$net getName] names no layer at [lindex $tokens $i]"
      }
      incr i
      set layer_rule NULL
      if {[lindex $tokens $i] eq "TAPER"} {
        incr i
      } elseif {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
      }
      if {$layer_rule ne "NULL"} {
        $encoder newPath $layer $type $layer_rule
      } else {
        $encoder newPath $layer $type
      }
      incr paths
      continue
    }
    if {$word eq "("} {
      set values {}
      incr i
      while {[lindex $tokens $i] ne ")"} {
        lappend values [lindex $tokens $i]
        incr i
      }
      incr i
      lassign $values px py ext
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y $ext
      } elseif {[llength $values] == 2} {
        $encoder addPoint $x $y
      } else {
        error "eco_encode_wire: [$net getName] has a point of [llength $values] values"
      }
      continue
    }
    if {$word eq "RECT"} {
      lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dx1 dy1 dx2 dy2
      if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
        error "eco_encode_wire: [$net getName] has an unparsed RECT"
      }
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      incr i 7
      continue
    }
    if {$word in {MASK VIRTUAL TAPERRULE STYLE SHAPE}} {
      error "eco_encode_wire: [$net getName] has $word in its routing, which this reader does not take"
    }
    set via [$tech findVia $word]
    set tech_via [expr {$via ne "NULL"}]
    if {!$tech_via} {
      set via [$block findVia $word]
      if {$via eq "NULL"} {
        error "eco_encode_wire: [$net getName] names a via $word that the database lacks"
      }
    }

    # Check that the via joins the path's layer, and go on from its other layer
    # A via of other layers otherwise stopped the stage with a string error that
    # named neither the net nor the via.
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    if {$layer eq $bottom} {
      set layer $top
    } elseif {$layer eq $top} {
      set layer $bottom
    } else {
      error "eco_encode_wire: [$net getName] has a via $word of [$bottom getName] and [$top getName] on [$layer getName]"
    }
    if {$tech_via} {
      $encoder addTechVia $via
    } else {
      $encoder addVia $via
    }
    incr i
  }
  $encoder end
  return $paths
}

# Read the wires of the listed nets from a DEF into this database
# Each listed net's own wires are destroyed first. The database is then written
# as DEF again, and each listed net's routing must match the source's word
# for word: a listed net that the DEF lacks, a new via or any difference stops it.
proc eco_splice {def_path list_path check_path} {
  set block [ord::get_db_block]
  if {[$block getDefUnits] != 1000 || [$block getDbUnitsPerMicron] != 1000} {
    error "eco_splice: the database's units are not the DEF's 1000 a micron"
  }
  set wanted {}
  foreach name [eco_read_list $list_path] {
    dict set wanted $name 1
  }
  set source [eco_def_entries $def_path $wanted]
  foreach name [dict keys [dict get $source vias]] {
    if {[$block findVia $name] eq "NULL"} {
      error "eco_splice: $def_path defines a via $name that the database lacks"
    }
  }
  set nets [dict get $source nets]
  foreach name [dict keys $wanted] {
    if {![dict exists $nets $name]} {
      error "eco_splice: $def_path lacks the listed net $name"
    }
  }
  set paths 0
  dict for {name text} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_splice: no net $name in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr paths [eco_encode_wire $net $text]
  }
  write_def $check_path
  set written [dict get [eco_def_entries $check_path $wanted] nets]
  set differ {}
  dict for {name text} $nets {
    if {![dict exists $written $name] || [eco_routing_words [dict get $written $name]] ne [eco_routing_words $text]} {
      lappend differ $name
    }
  }
  if {[llength $differ] > 0} {
    error "eco_splice: [llength $differ] of [dict size $nets] nets differ from $def_path once read in, first [lindex $differ 0]"
  }
  puts "Read the wires of [dict size $nets] nets ($paths paths) from $def_path, each the same once written"
}

# Nets named in a rule marker report, and the number of markers
proc eco_marker_nets {drc_path} {
  if {![file exists $drc_path]} {
    return [list 0 {}]
  }
  set file [open $drc_path]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    lappend names $name
  }
  return [list $count [lsort -unique $names]]
}

# Route the named nets; returns the markers left and writes label's reports
proc eco_reroute {nets label} {
  global build_dir macro_lefs
  set block [ord::get_db_block]
  set reports [file join $build_dir reports]
  set work [file join $build_dir ${label}_work]
  file mkdir $work
  set route [lsort -unique $nets]
  set rerouted {}
  set markers 0
  for {set round 1} {$round <= 3} {incr round} {
    set base [file join $work round$round]
    write_def $base.in.def
    write_guides $base.guides
    eco_write_list $base.route $route
    # A scratch session of the same inputs, script and iterations in this build is not run again
    set iterations 24
    set key [exec sha256sum $base.in.def $base.guides $base.route \
      [file join flow imlay_frr_eco route_scratch.tcl] [file join flow scripts load.tcl] [file join flow scripts libraries.tcl] \
      [file join flow imlay_frr settings.tcl] [file join flow imlay_frr_eco settings.tcl] {*}$macro_lefs]
    set key "[regsub -all -line {\s+\S+$} $key {}] $iterations"
    set cached 0
    if {[file exists $base.key] && [file exists $base.out.def] && [file exists $base.drc]} {
      set file [open $base.key]
      set cached [expr {[string trim [read $file]] eq $key}]
      close $file
    }
    if {$cached} {
      puts "Round $round of $label: the scratch session's results of the same inputs are in $work, not run again"
    } else {
      file delete $base.key $base.out.def $base.drc
      exec env ECO_IN_DEF=$base.in.def ECO_GUIDES=$base.guides ECO_ROUTE_LIST=$base.route \
        ECO_OUT=$base ECO_ITERATIONS=$iterations \
        openroad -exit -no_init -threads [ord::thread_count] [file join flow imlay_frr_eco route_scratch.tcl] \
        >@ stdout 2>@ stderr
      if {![file exists $base.drc]} {
        eco_write_list $base.drc {}
      }
      eco_write_list $base.key [list $key]
    }
    # Read back every net whose routing changed
    set before [dict get [eco_def_entries $base.in.def] nets]
    set after [dict get [eco_def_entries $base.out.def] nets]
    set changed {}
    dict for {name text} $after {
      if {![dict exists $before $name] || [eco_routing_words [dict get $before $name]] ne [eco_routing_words $text]} {
        lappend changed $name
      }
    }
    eco_write_list $base.routed [lsort $changed]
    eco_splice $base.out.def $base.routed $base.check.def
    lappend rerouted {*}$changed
    puts "Round $round of $label: [llength $route] nets listed, [llength $changed] nets changed by the router"
    lassign [eco_marker_nets $base.drc] markers names
    file copy -force $base.drc [file join $reports ${label}_drc.rpt]
    puts "Round $round of $label: $markers rule markers"
    if {$markers == 0} {
      break
    }
    set route {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend route $name
      }
    }
    if {[llength $route] == 0} {
      break
    }
  }
  set rerouted [lsort -unique $rerouted]
  eco_write_list [file join $reports ${label}_nets.txt] $rerouted
  puts "$label: [llength $rerouted] nets routed again in all, $markers rule markers left"
  return $markers
}
