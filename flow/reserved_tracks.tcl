# Every third M7 track, counted from the die's west edge, belongs to the DSP
# top. A shape of this block must keep the layer's spacing to the track's wire.

proc reserved_m7_tracks {block} {
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set centers [list]
  for {set x $origin} {$x <= [[$block getDieArea] xMax]} {incr x [expr {3 * $step}]} {
    lappend centers $x
  }
  return $centers
}

proc m7_shapes {block} {
  set shapes [list]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            if {[[$via_box getTechLayer] getName] eq "M7"} {
              lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] [$net getName]]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
      }
    }
  }
  return $shapes
}

# {tracks without a full-height obstruction} {shapes within spacing of a track}
proc reserved_track_faults {block} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set zone [expr {$half + [$m7 getSpacing]}]
  set die [$block getDieArea]
  set centers [reserved_m7_tracks $block]
  set step [expr {[lindex $centers 1] - [lindex $centers 0]}]
  set origin [lindex $centers 0]

  set covered [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    foreach center $centers {
      if {[$box xMin] <= $center - $half && [$box xMax] >= $center + $half} { dict set covered $center 1 }
    }
  }
  set uncovered [list]
  foreach center $centers {
    if {![dict exists $covered $center]} { lappend uncovered [ord::dbu_to_microns $center] }
  }

  set intruders [list]
  foreach shape [m7_shapes $block] {
    lassign $shape x1 y1 x2 y2 owner
    set first [expr {int(floor(double($x1 - $zone - $origin) / $step))}]
    set last [expr {int(ceil(double($x2 + $zone - $origin) / $step))}]
    for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
      set center [expr {$origin + $k * $step}]
      if {$x1 < $center + $zone && $x2 > $center - $zone} {
        lappend intruders [list $owner [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        break
      }
    }
  }
  return [list $uncovered $intruders]
}
