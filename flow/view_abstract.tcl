read_db $::env(VIEW_DATABASE)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# reserved M7 tracks
# The obstructions over them only keep the block's router off, so the
# abstract is written without them and shows the tracks free for the top.
source flow/reserved_tracks.tcl
set centers [reserved_m7_tracks $block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$center ni $centers} {
    error "an M7 obstruction at x [ord::dbu_to_microns [$box xMin]] um lies off the reserved tracks"
  }
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {$removed != [llength $centers]} {
  error "$removed M7 obstructions for [llength $centers] reserved tracks"
}
puts "removed $removed obstructions over the reserved M7 tracks"

# The writer merges the shapes of a layer across every gap narrower than
# twenty pitches, which on M7 would close a reserved track between two signal
# wires. M7 is given a pitch of 1 nm in this session, so that its shapes stay
# as drawn.
$m7 setPitch 1
write_abstract_lef $::env(VIEW_ABSTRACT)
