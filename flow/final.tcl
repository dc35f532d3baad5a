# An ECO's final stage names its own input and output.
set input_db [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "build/flow/5_4_fill.odb"}]
set ::clock_tree_built 1
source flow/corners.tcl
set final [expr {[info exists ::env(FINAL_OUTPUT)] ? $::env(FINAL_OUTPUT) : "$flow_dir/6_final"}]
set final_reports [file dirname $final]/reports/[file tail $final]

set block [ord::get_db_block]
global_connect

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db ${final}.odb
write_def ${final}.def

set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only ${final}.v

# timing on extracted parasitics, one set of rules for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef ${final}.spef
read_spef -corner slow ${final}.spef
read_spef -corner fast ${final}.spef
read_sdc $func_sdc

set report [open ${final_reports}.rpt w]
report_timing_summary $report "timing on extracted parasitics, functional mode with scan_en free"
puts $report [format "cell_area_um2    %.1f" [cell_area $block]]

# The register files have a typical view only, so the hold slack of the
# paths into and out of them is given apart from the rest.
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"]
set macro_inputs [list]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {rclk wclk}} { lappend macro_inputs $pin }
}
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
foreach {label option pins} [list into_register_files -to $macro_inputs from_register_files -through $macro_outputs] {
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner $option $pins] 0]
    puts $report [format "hold_%-20s %-5s %7.3f ns  %s" $label $corner [expr {[get_property $path slack] * 1e-3}] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > ${final_reports}_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > ${final_reports}_hold.rpt

source flow/layout_picture.tcl
write_layout_picture $block ${final}.png 880
