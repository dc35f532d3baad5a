set input_db build/flow/5_4_fill.odb
set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
global_connect

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# timing on extracted parasitics, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
read_sdc constraints/peace_lpe_func.sdc

set report [open $flow_dir/reports/6_final.rpt w]
report_timing_summary $report "timing on extracted parasitics, functional mode with scan_en free"
puts $report [format "cell_area_um2    %.1f" [cell_area $block]]
close $report
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $flow_dir/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > $flow_dir/reports/6_final_hold.rpt

source flow/layout_picture.tcl
write_layout_picture $block $flow_dir/6_final.png 880
