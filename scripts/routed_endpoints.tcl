set corner slow
source flow/corner_libraries.tcl
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
source flow/stage_paths.tcl
read_sdc $func_sdc
read_spef $::env(CHECK_SPEF)

set limit $::env(ENDPOINT_SLACK)
puts "$::env(CHECK_DATABASE) with $::env(CHECK_SPEF), timed at SS with $func_sdc"
puts [format "worst setup slack %.1f ps, endpoints below %s ps: slack ps, endpoint, start register" [expr {[sta::worst_slack_cmd max] * 1e12}] $limit]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$limit * 1e-12}]] {
  puts [format "%8.1f  %-52s %s" [expr {[$path_end slack] * 1e12}] [get_full_name [[$path_end path] pin]] \
    [get_full_name [get_property $path_end startpoint]]]
}
