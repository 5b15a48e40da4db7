# Lane macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find each table by master and instance path
set tables {
  group         fakeram7_256x32 u_group_table.*
  member        fakeram_256x128 u_member_table.*
  repair_first  fakeram_256x128 u_repair_first.*
  repair_second fakeram_256x128 u_repair_second.*
}
foreach {role master_name pattern} $tables {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name at $pattern for the $role table, found [llength $found]"
  }
  set macro($role) [lindex $found 0]
  set width($role) [expr {double([[$macro($role) getMaster] getWidth]) / $dbu}]
  set height($role) [expr {double([[$macro($role) getMaster] getHeight]) / $dbu}]
}

# Snap x to the site grid and y to the M4 track pitch, which puts the pins on tracks
proc snap {value pitch direction} {
  set steps [expr {$value / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [format %.3f [expr {$steps * $pitch}]]
}
set site_pitch 0.054
set track_pitch 0.048

# Place a macro where given and keep it there
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] at $x $y $orientation"
}

# Choose the arrangement
# Two 256x128 stacked with their halos need 176 um, so a shorter core takes them side by side.
set column_height [expr {2 * $height(member) + 4 * $macro_halo}]
if {$core_top - $core_bottom >= $column_height} {

  # Place two columns with the pins facing the centre
  set west $core_left
  set east [snap [expr {$core_right - $width(member)}] $site_pitch down]
  set north [snap [expr {$core_top - $height(member)}] $track_pitch down]
  set south [snap $core_bottom $track_pitch up]
  put $macro(group) $west [snap [expr {$core_top - $height(group)}] $track_pitch down] MY
  put $macro(repair_first) $west $south MY
  put $macro(member) $east $north R0
  put $macro(repair_second) $east $south R0

} else {

  # Place the group table in the north-west corner, pins facing east
  set group_y [snap [expr {$core_top - $height(group)}] $track_pitch down]
  put $macro(group) $core_left $group_y MY

  # Place the band below it, read data towards the south
  # The first channel takes the pins of the first repair half and the member table,
  # the second those of the other half, so the first is twice as wide.
  set band_y [snap [expr {$group_y - $macro_halo - $height(member)}] $track_pitch down]
  set channels [expr {$core_right - $core_left - 3 * $width(member)}]
  set member_x [snap [expr {$core_left + $width(member) + 2.0 * $channels / 3}] $site_pitch down]
  set east_x [snap [expr {$core_right - $width(member)}] $site_pitch down]
  put $macro(repair_first) $core_left $band_y MY
  put $macro(member) $member_x $band_y R0
  put $macro(repair_second) $east_x $band_y R0
}
