set input_db build/flow/4_1_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]

# layer adjustments
# M2 carries the pin access of every cell beside its M1 and M2 rails, and
# M3 the vias up from it, so both keep the most room for the detailed
# router. M4 to M7 already lose their straps and the reserved M7 tracks as
# obstructions, and M4 and M6 carry the lane-select bus, so they are cut
# least.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

pin_access
global_route -congestion_iterations 100 -congestion_report_file $flow_dir/reports/5_1_congestion.rpt -verbose

# Port budgets follow the mean clock arrival, which is measured again on
# the routed estimates.
estimate_parasitics -global_routing
read_sdc $func_sdc
set report [open $flow_dir/reports/5_1_global_route.rpt w]
report_timing_summary $report "timing at global route, before repair"

# electrical and timing repair on the routed estimates
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
# A layout may raise the setup margin to buffer the few paths that limit it.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# The global-route estimate makes data wires slower than extraction does,
# more than it does the clock wires, so hold reads better here than after
# routing. On five_grid the loss from here to the extracted database was
# 0.8 ps at the median, 7 ps at the 1st percentile and 15 ps at worst, and
# the margin of 20 ps leaves the worst case to the ECO stage.
# A release may set the margin for each class of endpoint from the loss
# that it measured for that class.
if {[info exists ::env(HOLD_MARGINS_GR)]} {
  source flow/hold_repair.tcl
  repair_hold_by_class $::env(HOLD_MARGINS_GR)
} else {
  repair_timing -hold -hold_margin 20 -setup_margin 0 -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_timing_summary $report "timing at global route, after repair"

# Global routing stops with an error on any overflow that its iterations
# can't clear, so a database written here has none.
puts $report [format "cell_area_um2    %.1f" [cell_area $block]]
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $flow_dir/reports/5_1_global_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > $flow_dir/reports/5_1_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/5_1_global_route_electrical.rpt

write_db $flow_dir/5_1_global_route.odb

# congestion map: gcell usage of the most used layer, white to red, with the
# macros outlined in grey
gui::dump_heatmap Routing $flow_dir/reports/5_1_congestion.csv

proc write_congestion_picture {block csv path width} {
  set die [$block getDieArea]
  set scale [expr {double($width) / [$die dx]}]
  set height [expr {int(ceil([$die dy] * $scale))}]
  set row [string repeat "\xff\xff\xff" $width]
  set pixels [lrepeat $height $row]

  proc fill_box {name x1 y1 x2 y2 color} {
    upvar $name pixels
    set height [llength $pixels]
    for {set y [expr {max($y1, 0)}]} {$y <= $y2 && $y < $height} {incr y} {
      set line [lindex $pixels $y]
      set span [string repeat $color [expr {$x2 - $x1 + 1}]]
      lset pixels $y [string replace $line [expr {3 * $x1}] [expr {3 * $x2 + 2}] $span]
    }
  }

  set in [open $csv r]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![string is double -strict $value]} continue
    set level [expr {min(max($value, 0.0), 100.0) / 100.0}]
    set green [expr {int(255 * (1.0 - $level))}]
    set blue [expr {int(255 * (1.0 - min(1.0, 2.0 * $level)))}]
    set color [binary format ccc 255 $green $blue]
    set px1 [expr {int([ord::microns_to_dbu $x0] * $scale)}]
    set px2 [expr {min($width - 1, max($px1, int([ord::microns_to_dbu $x1] * $scale) - 1))}]
    set py1 [expr {$height - int([ord::microns_to_dbu $y1] * $scale)}]
    set py2 [expr {$height - 1 - int([ord::microns_to_dbu $y0] * $scale)}]
    fill_box pixels $px1 $py1 $px2 $py2 $color
  }
  close $in

  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {int([$box xMin] * $scale)}]
    set x2 [expr {min($width - 1, int([$box xMax] * $scale))}]
    set y1 [expr {$height - 1 - int([$box yMax] * $scale)}]
    set y2 [expr {$height - 1 - int([$box yMin] * $scale)}]
    fill_box pixels $x1 $y1 $x2 $y1 "\x70\x70\x70"
    fill_box pixels $x1 $y2 $x2 $y2 "\x70\x70\x70"
    fill_box pixels $x1 $y1 $x1 $y2 "\x70\x70\x70"
    fill_box pixels $x2 $y1 $x2 $y2 "\x70\x70\x70"
  }

  set raw ""
  foreach line $pixels { append raw "\x00" $line }
  set out [open $path wb]
  puts -nonewline $out "\x89PNG\r\n\x1a\n"
  foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
                            IDAT [zlib compress $raw 9] IEND ""] {
    puts -nonewline $out [binary format I [string length $data]]
    puts -nonewline $out $type$data
    puts -nonewline $out [binary format I [zlib crc32 $type$data]]
  }
  close $out
}
write_congestion_picture $block $flow_dir/reports/5_1_congestion.csv $flow_dir/5_1_congestion.png 880
