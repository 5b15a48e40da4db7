# Pin stage (reads 2_3_macros.odb, runs the level's pin_script; writes 2_4_pins.odb)

source [file join [file dirname [info script]] load.tcl]
load_database 2_3_macros

source $pin_script

# Check that every port has a placed pin
set unplaced 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "Port [$term getName] has no placed pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports have no placed pin"
}
puts "Every port has a placed pin"

save_database 2_4_pins
