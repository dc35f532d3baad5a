# Turns the even history bank of lane 3 from MY to R0 in a copy of the placed
# database. R0 is a legal orientation, but the bank's pins then face away
# from its channel, which check_floorplan must report.
read_db build/flow/3_1_global_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^lane\\?\[3\\?\]\..*bank_even} [$inst getName]] && [$inst isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    puts "turned [$inst getName] to R0"
  }
}
file mkdir build/flow/check
write_db build/flow/check/rotated_macro.odb
