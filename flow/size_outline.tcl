# Sizes the 2:1 core for 53% utilization from the synthesized netlist and
# writes flow/outline.tcl. Run once at the first synthesis; the outline is
# frozen at RTL freeze.
set input_db [expr {[info exists ::env(SIZE_INPUT)] ? $::env(SIZE_INPUT) : "build/flow/results/asap7/peace_lpe/base/1_synth.odb"}]
read_db $input_db

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.53
set row_height 0.27
set core_height [expr {$row_height * round(sqrt(($cell_area + $macro_area) / $utilization / 2.0) / $row_height)}]
set core_width [expr {2.0 * $core_height}]

# Margins keep the die 2:1 too: four rows above and below, twice that beside.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "flow/outline.tcl"}]
set out [open $outline w]
puts $out "# written by flow/size_outline.tcl from the synthesized netlist"
puts $out [format "# standard cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $out [format "set die_area {0 0 %.3f %.3f}" $die_width $die_height]
puts $out [format "set core_area {%.3f %.3f %.3f %.3f}" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
close $out
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
