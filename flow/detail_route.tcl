set input_db build/flow/5_1_global_route.odb
set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
if {![grt::have_routes]} { error "5_1_global_route.odb holds no global routes" }

detailed_route \
  -output_drc $flow_dir/reports/5_2_route_drc.rpt \
  -output_maze $flow_dir/reports/5_2_route_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1

# Every marker of the final iteration is one violation entry in the report.
set violations 0
if {[file exists $flow_dir/reports/5_2_route_drc.rpt]} {
  set in [open $flow_dir/reports/5_2_route_drc.rpt r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $in
}

set report [open $flow_dir/reports/5_2_route.rpt w]
puts $report "router_violations  $violations"
puts $report [format "cell_area_um2      %.1f" [cell_area $block]]
close $report

write_db $flow_dir/5_2_route.odb
if {$violations} { error "detailed routing left $violations violations" }

# parasitics for the ECO stage
# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_route.spef
