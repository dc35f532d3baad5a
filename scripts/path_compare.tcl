set corner slow
source flow/corner_libraries.tcl
read_db $::env(PATH_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/peace_lpe_func.sdc
read_spef $::env(PATH_SPEF)

# each pair of registers, its worst setup path at SS
foreach {from to} $::env(PATH_PAIRS) {
  set path [lindex [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max] 0]
  if {$path eq ""} { error "no path from $from to $to" }
  puts [format "path  %s to %s  slack %.2f ps" $from $to [get_property $path slack]]
  report_checks -from [get_cells $from] -to [get_cells $to] -path_delay max -format full_clock_expanded
}
