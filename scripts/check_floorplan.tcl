# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Exits with 1 when any check fails.
set placed_db [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "build/flow/3_1_global_place.odb"}]
set synthesized_db [expr {[info exists ::env(CHECK_SYNTHESIS)] ? $::env(CHECK_SYNTHESIS) : "build/flow/results/asap7/peace_lpe/base/1_synth.odb"}]

set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/outline.tcl"}]
source $outline
source flow/reserved_tracks.tcl
source flow/synchronizers.tcl

set failures 0
proc verdict {name faults detail} {
  global failures
  if {[llength $faults]} {
    incr failures
    puts [format "FAIL  %-22s %s" $name $detail]
    foreach fault [lrange $faults 0 9] { puts "        $fault" }
    if {[llength $faults] > 10} { puts "        ... [expr {[llength $faults] - 10}] more" }
  } else {
    puts [format "pass  %-22s %s" $name $detail]
  }
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

foreach path [list $placed_db $synthesized_db] {
  if {![file exists $path]} {
    puts "FAIL  input                  $path does not exist"
    exit 1
  }
}

read_db $placed_db
set block [ord::get_db_block]

# utilization at the floorplan: the synthesized cells and the macros over the
# placed core
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $synthesized_db
set used 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] { set used [expr {$used + [area_of $inst]}] }
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * [$core dy] / 1e6)}]
set faults [list]
if {abs($utilization - 53.0) > 1.0} { lappend faults [format "%.2f%% is not 53%% within 1 point" $utilization] }
verdict utilization $faults [format "%.2f%% at the floorplan" $utilization]

set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set micron [ord::microns_to_dbu 1]

# outline: 2:1 die and core, as frozen
set faults [list]
if {[$die dx] != 2 * [$die dy]} { lappend faults "die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] is not 2:1" }
if {[$core dx] != 2 * [$core dy]} { lappend faults "core [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]] is not 2:1" }
set frozen_die [lmap value $die_area { ord::microns_to_dbu $value }]
set frozen_core [lmap value $core_area { ord::microns_to_dbu $value }]
if {$frozen_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} { lappend faults "die differs from $outline" }
if {$frozen_core ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} { lappend faults "core differs from $outline" }
verdict outline $faults "die $die_area, core $core_area"

# macros: legal orientation, pins on M4 tracks, pin edge facing its logic
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set history [dict create]
set accumulators [dict create]
set macros [list]
set faults [list]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name: orientation [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name: status [$inst getPlacementStatus]" }
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set centre_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre_y - $m4_origin) % $m4_step} { lappend faults "$name/[[$iterm getMTerm] getName]: off the M4 tracks" }
    incr pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr pins
  }
  set side [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {[regexp {lane\\?\[(\d+)\\?\].*bank_(even|odd)} $name -> lane bank]} {
        dict set history $lane $bank [list $inst $side]
      } else {
        lappend faults "$name: no lane and bank in the name"
      }
    }
    fakeregfile_128x64 {
      if {[regexp {engine\\?\[(\d+)\\?\]} $name -> engine]} {
        dict set accumulators $engine [list $inst $side]
      } else {
        lappend faults "$name: no engine in the name"
      }
    }
  }
}
if {[dict size $history] != 8} { lappend faults "[dict size $history] lanes of history macros" }
set previous_x -1
set gaps [list]
foreach lane [lsort -integer [dict keys $history]] {
  if {![dict exists $history $lane even] || ![dict exists $history $lane odd]} {
    lappend faults "lane $lane lacks a bank"
    continue
  }
  lassign [dict get $history $lane even] even even_side
  lassign [dict get $history $lane odd] odd odd_side
  set even_box [$even getBBox]
  set odd_box [$odd getBBox]
  if {[$even_box xMax] > [$odd_box xMin]} { lappend faults "lane $lane: even bank is not west of the odd bank" }
  if {$even_side ne "east"} { lappend faults "lane $lane: even bank pins face $even_side, away from the channel" }
  if {$odd_side ne "west"} { lappend faults "lane $lane: odd bank pins face $odd_side, away from the channel" }
  if {[$even_box xMin] < $previous_x} { lappend faults "lane $lane is out of lane order" }
  if {$previous_x >= 0} { lappend gaps [list [expr {$lane - 1}] $lane $previous_odd $even] }
  set previous_x [$odd_box xMax]
  set previous_odd $odd
}
set engine_count [dict size $accumulators]
if {$engine_count < 5 || $engine_count > 7} { lappend faults "$engine_count accumulator macros" }
set centroid [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![regexp {^engine\\?\[(\d+)\\?\]\.} [$inst getName] -> engine]} continue
  lassign [$inst getLocation] x y
  dict lappend centroid $engine $x
}
foreach engine [lsort -integer [dict keys $accumulators]] {
  lassign [dict get $accumulators $engine] inst side
  if {![dict exists $centroid $engine]} { lappend faults "engine $engine has no cells"; continue }
  set xs [dict get $centroid $engine]
  set logic_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set box [$inst getBBox]
  set logic_side [expr {$logic_x > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  if {$side ne $logic_side} { lappend faults "engine $engine: accumulator pins face $side, its logic lies $logic_side" }
}
verdict macros $faults "[dict size $history] history lanes, $engine_count accumulators"

# Gaps between neighbouring lane columns: one narrower than a lane channel
# would hold cells that reach their pins only vertically, so each must lie
# under the two facing halos or be at least a channel wide, and hold no cell.
set faults [list]
set channel [ord::microns_to_dbu 9.8]
set widest 0
foreach gap $gaps {
  lassign $gap west_lane east_lane west east
  set x1 [[$west getBBox] xMax]
  set x2 [[$east getBBox] xMin]
  set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
  set y2 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
  set width [expr {$x2 - $x1}]
  set widest [expr {max($widest, $width)}]
  set halo_west [$west getHalo]
  set halo_east [$east getHalo]
  set covered [expr {$halo_west ne "NULL" && $halo_east ne "NULL" && [$halo_west xMax] + [$halo_east xMin] >= $width}]
  if {$width > 0 && $width < $channel && !$covered} {
    lappend faults [format "lanes %d and %d: %.3f um gap, narrower than a channel and not under the halos" \
      $west_lane $east_lane [ord::dbu_to_microns $width]]
  }
  if {$width <= 0} continue
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend faults "lanes $west_lane and $east_lane: [$inst getName] in the gap"
    }
  }
}
verdict history-gaps $faults [format "%d gaps, widest %.3f um" [llength $gaps] [ord::dbu_to_microns $widest]]

# keep-outs: a halo on each macro and no row inside it
set faults [list]
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} { lappend faults "[$inst getName]: no halo"; continue }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - [$halo xMin]}]
  set y1 [expr {[$box yMin] - [$halo yMin]}]
  set x2 [expr {[$box xMax] + [$halo xMax]}]
  set y2 [expr {[$box yMax] + [$halo yMax]}]
  if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < 2 * $micron} { lappend faults "[$inst getName]: halo under 2 um" }
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x2 && [$r xMax] > $x1 && [$r yMin] < $y2 && [$r yMax] > $y1} {
      lappend faults "[$inst getName]: row [$row getName] inside the halo"
      break
    }
  }
}
verdict keep-outs $faults "[llength $macros] macros"

# pin sides: the carrier-recovery bus on the north edge in lane order, every
# other signal port on the south edge, none above M7
set faults [list]
set north [list]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$bpin eq ""} { lappend faults "$name: no pin"; continue }
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  if {![regexp {^M[1-7]$} $layer]} { lappend faults "$name: pin on $layer" }
  set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "other")}]
  if {[regexp {^cr_(valid|power|phase)} $name]} {
    if {$edge ne "north"} { lappend faults "$name: on the $edge edge" }
    lappend north [list [$box xMin] $name]
  } elseif {$edge ne "south"} {
    lappend faults "$name: on the $edge edge"
  }
}
set expected [list]
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} { lappend expected cr_valid }
  for {set bit 0} {$bit < 64} {incr bit} { lappend expected "cr_power\[[expr {64 * $lane + $bit}]\]" }
  for {set bit 0} {$bit < 48} {incr bit} { lappend expected "cr_phase\[[expr {48 * $lane + $bit}]\]" }
}
set order [lmap entry [lsort -integer -index 0 $north] { lindex $entry 1 }]
if {$order ne $expected} {
  foreach have $order want $expected {
    if {$have ne $want} { lappend faults "north edge holds $have where $want belongs"; break }
  }
}
verdict pin-sides $faults "[llength $north] north, [expr {[llength [$block getBTerms]] - [llength $north] - 2}] south"

# layers: signals up to M7 in the flow's settings, supply pins on M8 and M9 only
set faults [list]
set settings [open flow/setup.tcl]
set text [read $settings]
close $settings
if {![regexp -line {^\s*set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $text -> bottom top clock_bottom clock_top]} {
  lappend faults "flow/setup.tcl sets no signal and clock layers"
} elseif {$top ne "M7" || $clock_top ne "M7" || $bottom ni {M1 M2}} {
  lappend faults "signals routed on $bottom-$top, clocks on $clock_bottom-$clock_top"
}
foreach supply {VDD VSS} {
  set layers [dict create]
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} { lappend faults "no $supply port"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  if {[lsort [dict keys $layers]] ne {M8 M9}} { lappend faults "$supply pins on [lsort [dict keys $layers]]" }
}
verdict layers $faults "signals M1-M7, supply pins M8 and M9"

# reserved M7 tracks
lassign [reserved_track_faults $block] uncovered intruders
set faults [concat [lmap x $uncovered { list uncovered track at $x }] [lmap shape $intruders { list shape on a track: {*}$shape }]]
verdict reserved-m7 $faults "[llength [reserved_m7_tracks $block]] tracks"

# scan: every flop but the synchronizer stages is an SDFH whose enable comes
# from scan_en
set faults [list]
set synchronizers [synchronizer_flops $block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set master [[$inst getMaster] getName]
  if {[dict exists $synchronizers $inst]} {
    if {[regexp {^SDF} $master]} { lappend faults "[$inst getName]: synchronizer stage is a scan flop" }
    continue
  }
  if {![regexp {^SDFH} $master]} { lappend faults "[$inst getName]: $master"; continue }
  if {[source_of [$inst findITerm SE]] ne {port scan_en}} { lappend faults "[$inst getName]: SE is not driven from scan_en" }
  incr scan_flops
}
verdict scan $faults "$scan_flops scan flops, [dict size $synchronizers] synchronizer stages"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $placed_db"
  exit 1
}
puts "check_floorplan: all checks passed on $placed_db"
