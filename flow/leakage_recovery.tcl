set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $flow_dir/reports/5_3_leakage.rpt w]

# The route's extraction is read, as the routed ECO reads it, since an
# extraction in this session would drop the router's patches from the
# database that it writes.
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
report_timing_summary $report "timing on the route's extraction, before the swap"

# SLVT logic cells off the clock network
# Each SLVT cell has an LVT twin of the same footprint and pin shapes, so a
# swap changes no wire. Clock cells keep their threshold, so that the tree's
# arrivals stay as built.
proc same_pins {first second} {
  foreach mterm [$first getMTerms] {
    set twin [$second findMTerm [$mterm getName]]
    if {$twin eq "NULL"} { return 0 }
    set boxes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set twin_boxes [lmap box [[lindex [$twin getMPins] 0] getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    if {$boxes ne $twin_boxes} { return 0 }
  }
  return [expr {[$first getWidth] == [$second getWidth] && [$first getHeight] == [$second getHeight]}]
}

set candidates [list]
set unmatched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name] || [$master getType] ne "CORE"} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock || [string match ICG* $name]} continue
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if {$twin eq "NULL" || ![same_pins $master $twin]} { incr unmatched; continue }
  lappend candidates [list $inst $master $twin]
}
puts $report "slvt_logic_cells    [llength $candidates]"
puts $report "without_lvt_twin    $unmatched"

proc cell_setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc slow_setup_wns {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

# swap by setup slack (ps)
# Every slack is read before the first swap. Read between swaps, the slacks
# that OpenSTA updated incrementally showed a 462 ps setup miss that a fresh
# read of the same parasitics did not. The swapped design is therefore timed
# again from the SPEF, and the final stage times it on its own extraction.
set threshold $::env(LEAKAGE_SLACK_THRESHOLD)
set taken [list]
foreach candidate $candidates {
  if {[cell_setup_slack [lindex $candidate 0]] > $threshold} { lappend taken $candidate }
}
foreach candidate $taken {
  lassign $candidate inst master twin
  $inst swapMaster $twin
}
puts $report "cells_swapped       [llength $taken]"
puts $report "cells_kept_slvt     [expr {[llength $candidates] - [llength $taken]}]"

read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef
set floor $::env(LEAKAGE_SETUP_FLOOR)
if {[slow_setup_wns] < $floor} {
  close $report
  error "setup at the slow corner fell to [slow_setup_wns] ps, below $floor ps"
}

report_timing_summary $report "timing on the route's extraction, after the swap"
report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/5_3_leakage_electrical.rpt
close $report

write_db $flow_dir/5_3_leakage.odb
