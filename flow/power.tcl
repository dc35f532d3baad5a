set input_db build/flow/2_4_taps.odb
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# M7 straps sit on the second and third track of each group of three, so
# that the first track of every group stays free for the DSP top. The pitch
# is a whole number of groups, and pdngen counts the offset to the centre of
# the first strap. The straps can be no wider than a track, so each carries
# little current through its vias, and they repeat every seven groups
# (1.344 um). Every 28 groups left the history macros 3.8% below the supply.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set group_step [expr {3 * $m7_step}]
set first_group [expr {int(ceil(double([$core xMin] - $m7_origin) / $group_step))}]
set m7_first [expr {$m7_origin + $first_group * $group_step + $m7_step}]
set m7_width [$m7 getWidth]
set m7_offset [ord::dbu_to_microns [expr {$m7_first - [$core xMin]}]]
set m7_pitch [ord::dbu_to_microns [expr {7 * $group_step}]]
set m7_spacing [ord::dbu_to_microns [expr {$m7_step - $m7_width}]]

# grid
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [ord::dbu_to_microns $m7_width] -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# Only M8 pairs that fit whole in the core are laid. A lone strap at the
# core's north edge stops the M7 straps flush with its top, and its top row
# of V7 cuts then lacks the M7 enclosure that the deck asks for.
set m8_pairs [expr {int(floor(([ord::dbu_to_microns [$core dy]] - 2.0 + 0.8 - 4.8) / 10.8)) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -number_of_straps $m8_pairs
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 under the default arrays breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# V8 under the default arrays breaks the deck's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros join through their M4 rails
# The core's M5 straps cross an 8.4 um wide register file once or twice, so
# each macro gets M5 straps of its own at a third of that pitch.
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# reserved M7 tracks: an obstruction over each, full die height, so that the
# router leaves them free
source flow/reserved_tracks.tcl
set half [expr {$m7_width / 2}]
foreach center [reserved_m7_tracks $block] {
  odb::dbObstruction_create $block $m7 [expr {$center - $half}] [$die yMin] [expr {$center + $half}] [$die yMax]
}
lassign [reserved_track_faults $block] uncovered intruders

set report [open $flow_dir/reports/2_5_power.rpt w]
puts $report "reserved_m7_tracks     [llength [reserved_m7_tracks $block]]"
puts $report "m7_strap_pitch_um      $m7_pitch"
puts $report "uncovered_tracks       [llength $uncovered]"
puts $report "shapes_on_reserved     [llength $intruders]"
foreach shape [lrange $intruders 0 19] { puts $report "  $shape" }
close $report
if {[llength $uncovered] || [llength $intruders]} {
  error "reserved M7 tracks: [llength $uncovered] uncovered, [llength $intruders] shapes on them"
}

write_db $flow_dir/2_5_power.odb
