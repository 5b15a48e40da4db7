# Spoiled floorplan for the check's own failure test

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Turn the group table so its pins face the core edge
set group [$block findInst u_group_table.u_macro]
set x [[$group getBBox] xMin]
set y [[$group getBBox] yMin]
$group setPlacementStatus PLACED
$group setOrient R0
$group setLocation $x $y
$group setPlacementStatus FIRM

# Lay a row across the member table's halo
set member [$block findInst u_member_table.u_macro]
set template [lindex [$block getRows] 0]
odb::dbRow_create $block SPOILED_ROW [$template getSite] [[$member getBBox] xMin] \
  [expr {[[$member getBBox] yMax] + 100}] R0 HORIZONTAL 10 [[$template getSite] getWidth]

# Unhook the last flop of chain 0 from its scan output
set port [$block findBTerm scan_out\[0\]]
set net [$port getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
