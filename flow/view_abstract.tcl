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
set written $::env(VIEW_ABSTRACT).written
write_abstract_lef $written

# obstruction layers
# The writer also lists the implant layers of the cells' own obstructions,
# and has no option to leave them out, so its text is filtered here to the
# routing and cut layers from M1 to V9.
set tech [ord::get_db_tech]
set lowest [[$tech findLayer M1] getNumber]
set highest [[$tech findLayer V9] getNumber]
set kept [list]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] >= $lowest && [$layer getNumber] <= $highest} {
    lappend kept [$layer getName]
  }
}
set input [open $written]
set output [open $::env(VIEW_ABSTRACT) w]
set in_obstructions 0
set keep 1
set dropped [dict create]
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {$words eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && $words eq "END"} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $kept}]
    set layer [lindex $words 1]
  }
  if {$keep} {
    puts $output $line
  } elseif {[lindex $words 0] ne "LAYER"} {
    dict incr dropped $layer
  }
}
close $input
close $output
file delete $written
dict for {layer count} $dropped {
  puts "left $count obstructions on $layer out of the abstract"
}
