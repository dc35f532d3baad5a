set flow_dir [file dirname $::env(CHECK_DATABASE)]
set input_db $::env(CHECK_DATABASE)
set ::env(FLOW_DIR) $flow_dir
set ::env(STAGE_INPUT) $input_db
source flow/setup.tcl

# functional mode, with scan_en held low as sign-off holds it
set ::scan_enable_free 0
read_sdc $func_sdc
estimate_parasitics -placement

set limit $::env(ENDPOINT_SLACK)
set report [open $flow_dir/reports/placed_endpoints.txt w]
puts $report "placed timing at SS, func mode, ideal clocks, placement estimates, $func_sdc"
puts $report [format "worst setup slack %.1f ps, endpoints below %s ps listed" [expr {[sta::worst_slack_cmd max] * 1e12}] $limit]

# units are the first two levels of a pin's name
proc unit_of {pin} {
  set levels [lrange [split [get_full_name $pin] ./] 0 end-2]
  if {![llength $levels]} { return [get_full_name $pin] }
  return [join [lrange $levels 0 1] .]
}

# start points are named by their register, without the bit index
proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_$} $name {} name
  return $name
}

# Clock-gate enables are timed here against ideal clocks, while a built tree
# clocks each gate about 100 ps before the flops that launch its enable, so
# every enable within that of the limit is listed apart.
set gate_limit [expr {$limit + $::env(GATE_ADVANCE)}]
set groups [dict create]
set gates [list]
set worst_paths [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$gate_limit * 1e-12}]] {
  set slack [expr {[$path_end slack] * 1e12}]
  set path [$path_end path]
  if {[get_property [$path pin] lib_pin_name] eq "ENA"} {
    lappend gates [list [get_full_name [$path pin]] $slack [register_of [lindex [$path pins] 0]]]
    continue
  }
  if {$slack > $limit} continue
  set key [format "%-28s %s" [unit_of [$path pin]] [register_of [lindex [$path pins] 0]]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 1e9]
  }
  lassign [dict get $groups $key] count worst
  if {$slack < $worst} { dict set worst_paths $key $path_end }
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}

puts $report "\nendpoints by unit and start register: count, worst slack ps"
foreach {key value} [lsort -stride 2 -index {1 1} -real [dict get $groups]] {
  puts $report [format "  %-100s %6d %8.1f" $key {*}$value]
}

puts $report "\nclock-gate enables below [format %.0f $gate_limit] ps at ideal clocks: slack ps, start register"
foreach gate [lsort -index 1 -real $gates] {
  puts $report [format "  %-60s %8.1f  %s" {*}$gate]
}
close $report

# the worst path of each group
set paths_file $flow_dir/reports/placed_endpoints_paths.txt
file delete $paths_file
foreach {key value} [lsort -stride 2 -index {1 1} -real [dict get $groups]] {
  set path_end [dict get $worst_paths $key]
  set endpoint [get_full_name [[$path_end path] pin]]
  report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $paths_file
}
