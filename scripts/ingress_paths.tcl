set ::env(FLOW_DIR) [file dirname $::env(CHECK_DATABASE)]
set ::env(STAGE_INPUT) $::env(CHECK_DATABASE)
source flow/setup.tcl

# functional mode, with scan_en held low as sign-off holds it
set ::scan_enable_free 0
read_sdc $func_sdc
estimate_parasitics -placement

# the worst path from each group of the lanes' ingress registers
puts "$::env(CHECK_DATABASE) at SS, func mode, ideal clocks, placement estimates, $func_sdc"
puts [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
foreach group {input_power power_sum sample shift remainder_mask mean mean_integer select} {
  set pins [get_pins -quiet -hierarchical "lane*u_ingress/*${group}*/CLK"]
  if {![llength $pins]} continue
  set path_end [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} continue
  puts [format "from %-15s %8.1f ps  %s -> %s" $group [expr {[$path_end slack] * 1e12}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [[$path_end path] pin]]]
}
