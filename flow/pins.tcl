set input_db build/flow/2_2_macros.odb
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]

# Pins are M5 stubs on the long edges, each centred on an M5 track.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc place_edge_pin {name x y} {
  global m5_origin m5_step
  set track [expr {round(([ord::microns_to_dbu $x] - $m5_origin) / double($m5_step))}]
  set x [ord::dbu_to_microns [expr {$m5_origin + $track * $m5_step}]]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
}

# north: carrier-recovery bus in lane order, lane 0 at the west end, each
# lane's power bits then phase bits over its own lane column, and cr_valid
# between lanes 3 and 4
set lane_width [expr {[ord::dbu_to_microns [$core dx]] / 8}]
set lane_pins 112
# the widest pitch of whole M5 tracks at which a lane's pins fit its column
set m5_track [ord::dbu_to_microns $m5_step]
set pitch [expr {$m5_track * floor($lane_width / ($lane_pins + 1) / $m5_track)}]

for {set lane 0} {$lane < 8} {incr lane} {
  set names [list]
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "cr_power\[[expr {64 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 48} {incr bit} { lappend names "cr_phase\[[expr {48 * $lane + $bit}]\]" }
  set x [expr {$core_x + $lane * $lane_width + $pitch}]
  foreach name $names {
    place_edge_pin $name $x $die_top
    set x [expr {$x + $pitch}]
  }
}
place_edge_pin cr_valid [expr {$core_x + 4 * $lane_width}] $die_top

# south: clk at the middle, the APB group west of it with pclk at its head,
# the clk-domain control pins east of it, and scan chains spread out on both
# sides so that each chain is stitched near its own pins
set middle [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
place_edge_pin clk $middle $die_bottom

set apb [list presetn pclk psel penable pwrite]
for {set bit 0} {$bit < 16} {incr bit} { lappend apb "paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb "pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend apb "prdata\[$bit\]" }
lappend apb pready pslverr
set x [expr {$middle - 3.0 - $pitch * [llength $apb]}]
foreach name $apb {
  place_edge_pin $name $x $die_bottom
  set x [expr {$x + $pitch}]
}

set x [expr {$middle + 3.0}]
foreach name {rst_n frame_mark irq scan_en} {
  place_edge_pin $name $x $die_bottom
  set x [expr {$x + $pitch}]
}

set chains [llength [get_ports {scan_in[*]}]]
set half [expr {$chains / 2}]
set west_span [expr {$middle - 30.0 - $core_x}]
set east_start [expr {$middle + 10.0}]
set east_span [expr {$core_x + [ord::dbu_to_microns [$core dx]] - $east_start}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $half} {
    set x [expr {$core_x + ($chain + 0.5) * $west_span / $half}]
  } else {
    set x [expr {$east_start + ($chain - $half + 0.5) * $east_span / ($chains - $half)}]
  }
  place_edge_pin "scan_in\[$chain\]" $x $die_bottom
  place_edge_pin "scan_out\[$chain\]" [expr {$x + 2 * $pitch}] $die_bottom
}

# every port placed, none on another
set report [open $flow_dir/reports/2_3_pins.rpt w]
set north 0
set south 0
set faults 0
set seen [dict create]
foreach bterm [$block getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    puts $report "unplaced: [$bterm getName]"
    incr faults
    continue
  }
  set box [$pin getBBox]
  if {[$box yMax] == [$die yMax]} { incr north } elseif {[$box yMin] == [$die yMin]} { incr south }
  set key "[$box xMin],[$box yMin]"
  if {[dict exists $seen $key]} {
    puts $report "shared place: [$bterm getName] [dict get $seen $key]"
    incr faults
  }
  dict set seen $key [$bterm getName]
}
puts $report "north_pins  $north"
puts $report "south_pins  $south"
close $report
if {$faults} { error "pin placement failed with $faults faults" }

write_db $flow_dir/2_3_pins.odb
