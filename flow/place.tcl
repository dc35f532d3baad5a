set input_db build/flow/3_1_global_place.odb
source flow/setup.tcl
source flow/supplies.tcl

# electrical repair
estimate_parasitics -placement
repair_design

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report [open $flow_dir/reports/3_2_place.rpt w]
set block [ord::get_db_block]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set all_area [expr {$all_area + $area}]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "placed_cells        %d" $cells]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "utilization_pct     %.2f" [expr {100.0 * $all_area / ([$core dx] * [$core dy] / 1e6)}]]
puts $report [format "setup_wns_ns        %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $report [format "setup_tns_ns        %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "hold_wns_ns         %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Failing endpoints are summed by the units at either end, taken as the first
# two levels above the register. Kept modules join their cells with a slash.
proc unit_of {pin} {
  set levels [lrange [split [get_full_name $pin] ./] 0 end-2]
  if {![llength $levels]} { return [get_full_name $pin] }
  return [join [lrange $levels 0 1] .]
}
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set slack [expr {[$path_end slack] * 1e9}]
  set path [$path_end path]
  set key "[unit_of [lindex [$path pins] 0]] -> [unit_of [$path pin]]"
  if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0 0.0] }
  lassign [dict get $groups $key] count worst total
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts $report "\nfailing endpoints by unit, start -> end: count, worst ns, total ns"
foreach {key value} [lsort -stride 2 -index {1 1} -real [dict get $groups]] {
  puts $report [format "  %-64s %6d %8.3f %9.3f" $key {*}$value]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $flow_dir/reports/3_2_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/3_2_place_hold.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/3_2_place_ends.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/3_2_place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/3_2_place_electrical.rpt

connect_supplies
write_db $flow_dir/3_2_place.odb

source flow/layout_picture.tcl
write_layout_picture $block $flow_dir/3_2_place.png 1000
