# Moves the odd history bank of lane 3 five microns west in a copy of the
# placed database, which opens a gap to lane 4 wider than the two halos and
# narrower than a channel. check_floorplan must report it.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^lane\\?\[3\\?\]\..*bank_odd} [$inst getName]] && [$inst isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [ord::microns_to_dbu 5.0]}] $y
    $inst setPlacementStatus LOCKED
    puts "moved [$inst getName] 5 um west"
  }
}
write_db $::env(FAULT_OUTPUT)
