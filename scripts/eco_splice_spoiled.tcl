# ECO route read-back on a spoiled router DEF

read_db $::env(ECO_ROUTE_DB)
source [file join flow imlay_frr_eco reroute.tcl]

set work $::env(ECO_ROUTE_WORK)
set out $::env(SPOILED_DIR)
set plant $::env(PLANT)
set source [file join $work round1.out.def]
set listed [eco_read_list [file join $work round1.routed]]
file mkdir $out

# Find the first listed net that has both a point to move and a via of the tech
set entries [dict get [eco_def_entries $source] nets]
set tech [[ord::get_db] getTech]
set name ""
foreach candidate $listed {
  set text [dict get $entries $candidate]
  if {[regexp {ROUTED (\S+) \( (\d+) (\d+) \) \( (\d+) \* \)} $text] && [regexp {\) VIA12\M} $text]} {
    set name $candidate
    break
  }
}
if {$name eq ""} {
  error "eco_splice_spoiled: no listed net of $source has a point to move and a VIA12"
}
set text [dict get $entries $name]

# Spoil one word of that net's routing
switch $plant {
  none {
    set spoiled $text
  }
  point {
    # Move the second point of the first path off the path's axis
    regexp {ROUTED (\S+) \( (\d+) (\d+) \) \( (\d+) \* \)} $text whole layer x y x2
    set moved "ROUTED $layer ( $x $y ) ( $x2 [expr {$y + 72}] )"
    set spoiled [string map [list $whole $moved] $text]
    puts "Planted: net $name, \"$whole\" made \"$moved\""
  }
  via {
    # Swap the first VIA12 for VIA23, a via of the tech that misses M1
    set at [string first ") VIA12" $text]
    set spoiled [string replace $text $at [expr {$at + 6}] ") VIA23"]
    puts "Planted: net $name, its first VIA12 made VIA23"
  }
  default {
    error "eco_splice_spoiled: unknown plant $plant"
  }
}
if {$plant ne "none" && $spoiled eq $text} {
  error "eco_splice_spoiled: the $plant plant changed nothing in $name"
}

# Write the router's DEF with that entry spoiled, and a list of that net
set file [open $source]
set def [read $file]
close $file
set at [string first $text $def]
if {$at < 0} {
  error "eco_splice_spoiled: $name's entry was not found again in $source"
}
set def [string replace $def $at [expr {$at + [string length $text] - 1}] $spoiled]
set spoiled_def [file join $out $plant.def]
set file [open $spoiled_def w]
puts -nonewline $file $def
close $file
eco_write_list [file join $out $plant.list] [list $name]

# Read it back as the route stage does
puts "Reading $name from $spoiled_def"
if {[catch {eco_splice $spoiled_def [file join $out $plant.list] [file join $out $plant.check.def]} message]} {
  puts "STOPPED $name: $message"
  exit 1
}
puts "READ $name"
