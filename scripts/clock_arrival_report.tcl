set report_path [expr {[info exists ::env(CLOCK_ARRIVAL_REPORT)] ? $::env(CLOCK_ARRIVAL_REPORT) : "build/flow/reports/clock_arrival.txt"}]

# Each corner is timed in a session of its own, as the sign-off command does,
# and this session gathers their rows into the table.
if {![info exists ::env(CHECK_CORNER)]} {
  if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
    puts "FAIL  input            set CHECK_DATABASE to an existing database"
    exit 1
  }
  set rows [list]
  set failures 0
  foreach corner {SS FF} {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -threads 4 -exit -no_init [info script] 2>@1} output]} {
      puts "FAIL  arrival-$corner       the $corner session failed:"
      puts [join [lrange [split $output "\n"] end-5 end] "\n"]
      exit 1
    }
    set corner_rows [lsearch -all -inline -glob [split $output "\n"] "row *"]
    foreach line [lsearch -all -inline -regexp [split $output "\n"] {^(pass|FAIL) }] {
      puts $line
      if {[string match FAIL* $line]} { incr failures }
    }
    if {![llength $corner_rows]} {
      puts "FAIL  arrival-$corner       no rows from the $corner session"
      exit 1
    }
    lappend rows {*}$corner_rows
    set parasitics [lindex [regexp -inline -line {^parasitics (.*)$} $output] 1]
  }
  unset ::env(CHECK_CORNER)

  file mkdir [file dirname $report_path]
  set report [open $report_path w]
  puts $report "# written by scripts/clock_arrival_report.tcl"
  puts $report "Clock arrival at the clock pins of the register-file macros of peace_lpe, against the clk flops"
  puts $report "that drive the pin's inputs or take its outputs. Arrivals are in ps from the clk port, with"
  puts $report "propagated clocks and without on-chip variation derates. Parasitics $parasitics."
  puts $report "Database $::env(CHECK_DATABASE)."
  puts $report ""
  puts $report [format "%-6s %-44s %8s %7s %8s %8s %8s %8s %9s" \
    corner "macro clock pin" arrival flops "min" "mean" "max" "pin-mean" "largest"]
  foreach row $rows {
    lassign $row - corner pin arrival flops low mean high
    set largest [expr {max(abs($arrival - $low), abs($arrival - $high))}]
    puts $report [format "%-6s %-44s %8.1f %7d %8.1f %8.1f %8.1f %8.1f %9.1f" \
      $corner $pin $arrival $flops $low $mean $high [expr {$arrival - $mean}] $largest]
  }
  puts $report ""
  puts $report "flops counts the clk flops on both sides of the pin. pin-mean is the pin's arrival less"
  puts $report "their mean arrival, and largest the largest difference between the pin and any one of them."
  close $report
  puts "[expr {$failures ? "FAIL" : "pass"}]  arrival-report   [llength $rows] rows in $report_path"
  exit [expr {$failures ? 1 : 0}]
}

set check_corner $::env(CHECK_CORNER)
source scripts/check_views.tcl
puts "parasitics $parasitics"

set bare [sinks_on_port [clock_sinks clk]]
if {$bare} {
  puts "FAIL  arrival-$check_corner       $bare clk sinks on the clk port's net, so no clock tree is built"
  exit 1
}

proc register_clock_pins {pins} {
  set clock_pins [list]
  foreach pin $pins {
    if {[sta::Pin_is_top_level_port $pin]} continue
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $candidate is_register_clock]} { lappend clock_pins $candidate }
    }
  }
  return $clock_pins
}

# The flops on each side of a macro clock pin are found through the pins
# that the Liberty view times against it: the setup and hold checks of its
# inputs and the clock-to-output arcs of its outputs.
set rows 0
set empty [list]
set others 0
foreach inst [macro_instances] {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach clock_pin [macro_clock_pins $inst clk] {
    set timed_inputs [lmap pin $inputs { expr {[llength [get_timing_edges -from $clock_pin -to $pin]] ? $pin : [continue]} }]
    set timed_outputs [lmap pin $outputs { expr {[llength [get_timing_edges -from $clock_pin -to $pin]] ? $pin : [continue]} }]
    set partners [dict create]
    if {[llength $timed_inputs]} {
      foreach start [get_fanin -to $timed_inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { dict set partners [get_full_name $start] $start }
      }
    }
    if {[llength $timed_outputs]} {
      foreach start [register_clock_pins [get_fanout -from $timed_outputs -endpoints_only -flat]] {
        dict set partners [get_full_name $start] $start
      }
    }
    set arrivals [list]
    dict for {name pin} $partners {
      if {"clk" ni [clock_names $pin]} { incr others; continue }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
      lappend empty [get_full_name $clock_pin]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    puts [list row $check_corner [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    incr rows
  }
}

set detail "$rows macro clock pins, $others flops of other clocks left out, parasitics $parasitics"
if {$rows == 0 || [llength $empty]} {
  puts "FAIL  arrival-$check_corner       $detail, [llength $empty] pins without clk flops: [lrange $empty 0 4]"
  exit 1
}
puts "pass  arrival-$check_corner       $detail"
