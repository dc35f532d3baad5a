set input_db build/flow/2_1_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]

# Bands from the core's south edge, in microns. The engine band starts above
# the 6 um south band, the history band leaves 14 um of ingress at the north.
set accumulator_y 8.0
set history_y 64.0
set halo 2.0

# Every pin is an M4 stub on the macro's west edge, so the macro moves onto
# the M4 tracks in y and onto the M5 tracks in x, towards the given side.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step

proc snap_delta {value origin step direction} {
  set rest [expr {($value - $origin) % $step}]
  if {$rest == 0} { return 0 }
  return [expr {$direction eq "up" ? $step - $rest : -$rest}]
}

proc place_facing {inst x y orient direction} {
  global m4_origin m4_step m5_origin m5_step halo
  set master [$inst getMaster]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [snap_delta $pin_x $m5_origin $m5_step $direction]
  set dy [snap_delta $pin_y $m4_origin $m4_step down]
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
  $inst setPlacementStatus LOCKED
  set h [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $h $h $h $h
}

# history: eight lane columns in lane order, even bank west with its pins
# east, odd bank east with its pins west, facing the lane's channel
set lane_width [expr {$core_width / 8}]
set history [list]
set accumulators [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {![regexp {lane\\?\[(\d+)\\?\].*bank_(even|odd)} $name -> lane bank]} {
        error "history macro $name has no lane and bank in its name"
      }
      lappend history [list $lane $bank $inst]
    }
    fakeregfile_128x64 {
      if {![regexp {engine\\?\[(\d+)\\?\]} $name -> engine]} {
        error "accumulator macro $name has no engine in its name"
      }
      lappend accumulators [list $engine $inst]
    }
  }
}

foreach entry $history {
  lassign $entry lane bank inst
  set column_x [expr {$core_x + $lane * $lane_width}]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$bank eq "even"} {
    place_facing $inst $column_x [expr {$core_y + $history_y}] MY up
  } else {
    place_facing $inst [expr {$column_x + $lane_width - $width}] [expr {$core_y + $history_y}] R0 down
  }
}

# engines: one column each, the accumulator at its west side with its pins
# east towards the engine's logic
set engine_count [llength $accumulators]
set column_width [expr {$core_width / $engine_count}]
foreach entry $accumulators {
  lassign $entry engine inst
  place_facing $inst [expr {$core_x + $engine * $column_width}] [expr {$core_y + $accumulator_y}] MY up
}

# legality
set macros [lmap entry [concat $history $accumulators] { lindex $entry end }]
set report [open $flow_dir/reports/2_2_macros.rpt w]
puts $report [format "%-48s %-20s %6s %9s %9s" instance master orient x y]
set failures 0
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-48s %-20s %6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts $report "outside the core: [$inst getName]"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      puts $report "overlap: [$inst getName] [$other getName]"
      incr failures
    }
  }
}
close $report
if {[llength $history] != 16 || $engine_count < 5 || $engine_count > 7 || $failures} {
  error "macro placement failed: [llength $history] history, $engine_count accumulators, $failures faults"
}

write_db $flow_dir/2_2_macros.odb
