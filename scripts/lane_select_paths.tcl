set corner slow
source flow/corner_libraries.tcl
read_db $::env(PATH_DATABASE)
read_sdc constraints/peace_lpe_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(PATH_SPEF)]} {
  set ::clock_tree_built 1
  read_spef $::env(PATH_SPEF)
} else {
  estimate_parasitics -placement
}

# the worst setup path from each lane's aligner to each engine, at SS
set block [ord::get_db_block]
set aligners [dict create]
set engines [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^lane\[(\d+)\]\.u_aligner/} $name -> lane]} { dict lappend aligners $lane $name }
  if {[regexp {^engine\[(\d+)\]\.u_engine/} $name -> engine]} { dict lappend engines $engine $name }
}
puts [format "%-6s %-7s %9s  %s" lane engine slack_ps "startpoint -> endpoint"]
set worst ""
foreach lane [lsort -integer [dict keys $aligners]] {
  set from [get_cells [dict get $aligners $lane]]
  foreach engine [lsort -integer [dict keys $engines]] {
    set path [lindex [find_timing_paths -from $from -to [get_cells [dict get $engines $engine]] -path_delay max] 0]
    if {$path eq ""} { error "no path from lane $lane's aligner to engine $engine" }
    set slack [get_property $path slack]
    puts [format "%-6d %-7d %9.1f  %s -> %s" $lane $engine $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $lane $engine] }
  }
}
lassign $worst slack lane engine
puts [format "worst  lane %d to engine %d, %.1f ps" $lane $engine $slack]
report_checks -from [get_cells [dict get $aligners $lane]] -to [get_cells [dict get $engines $engine]] \
  -path_delay max -fields {capacitance slew fanout} -format full_clock_expanded
