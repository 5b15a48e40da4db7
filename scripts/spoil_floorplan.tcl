# Spoiled floorplan for the check's own failure test

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Turn the group table so its pins face the core edge
set group [$block findInst u_group_table.u_macro]
$group setPlacementStatus PLACED
$group setOrient R0
$group setPlacementStatus FIRM

# Unhook the last flop of chain 0 from its scan output
set port [$block findBTerm scan_out\[0\]]
set net [$port getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

write_db $::env(BAD_ODB)
