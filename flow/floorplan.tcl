set input_db build/flow/results/asap7/peace_lpe/base/1_synth.odb
source flow/setup.tcl
source [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/outline.tcl"}]

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# utilization as the specification counts it: the synthesized cells and the
# macros over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / 1e6}]

set report [open $flow_dir/reports/2_1_floorplan.rpt w]
puts $report "die_um            [ord::dbu_to_microns [[$block getDieArea] dx]] x [ord::dbu_to_microns [[$block getDieArea] dy]]"
puts $report "core_um           [ord::dbu_to_microns [$core dx]] x [ord::dbu_to_microns [$core dy]]"
puts $report "rows              [llength [$block getRows]]"
puts $report [format "cell_area_um2     %.1f" $cell_area]
puts $report [format "macro_area_um2    %.1f" $macro_area]
puts $report [format "utilization_pct   %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]
close $report

# Synthesis leaves one tie cell of each kind, and the macros' write masks
# alone hang 1,408 pins on the high one.
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

write_db $flow_dir/2_1_floorplan.odb
