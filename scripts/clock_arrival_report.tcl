set report_path [expr {[info exists ::env(CLOCK_ARRIVAL_REPORT)] ? $::env(CLOCK_ARRIVAL_REPORT) : "build/flow/reports/clock_arrival.txt"}]

# Each corner is timed in a session of its own, as the sign-off command does,
# since the latencies of two corners loaded together mix. This session
# gathers their rows into the table.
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
      set output_lines [split $output "\n"]
      set verdicts [lsearch -all -inline -regexp $output_lines {^(pass|FAIL) }]
      foreach line $verdicts { puts $line }
      if {![llength [lsearch -all -glob $verdicts FAIL*]]} {
        puts "FAIL  arrival-$corner       the $corner session failed:"
        puts [join [lrange $output_lines end-5 end] "\n"]
      }
      exit 1
    }
    set output_lines [split $output "\n"]
    set corner_rows [lsearch -all -inline -glob $output_lines "row *"]
    foreach line [lsearch -all -inline -regexp $output_lines {^(pass|FAIL) }] {
      puts $line
      if {[string match FAIL* $line]} { incr failures }
    }
    if {![llength $corner_rows]} {
      puts "FAIL  arrival-$corner       no rows from the $corner session"
      exit 1
    }
    lappend rows {*}$corner_rows
    foreach key {parasitics libraries derates constraints} {
      set setting($key,$corner) [lindex [regexp -inline -line "^$key (.*)\$" $output] 1]
    }
  }
  unset ::env(CHECK_CORNER)

  proc value {number} {
    return [expr {$number eq "" ? "-" : [format %.1f $number]}]
  }

  file mkdir [file dirname $report_path]
  set report [open $report_path w]
  puts $report "# written by scripts/clock_arrival_report.tcl from $::env(CHECK_DATABASE)"
  puts $report "Clock arrival at the clock pins of the register-file macros of peace_lpe, against the clk flops"
  puts $report "that launch into the pin's inputs and those that capture its outputs, with the worst setup and"
  puts $report "hold slack of those paths. Each corner was timed in a session of its own."
  puts $report ""
  puts $report "database      $::env(CHECK_DATABASE)"
  puts $report "parasitics    $setting(parasitics,SS)"
  puts $report "libraries SS  $setting(libraries,SS)"
  puts $report "libraries FF  $setting(libraries,FF)"
  puts $report "constraints   $setting(constraints,SS), with propagated clocks"
  puts $report "derates       $setting(derates,SS)"
  puts $report ""
  puts $report "The register files have a typical view only, which both corners read, so the derate on their own"
  puts $report "delays is 10% where the cells and nets carry 5%. Arrivals are in ps from the clk port edge, each"
  puts $report "midway between the pin's early and late arrival under the derates, as the port budgets take the"
  puts $report "mean arrival. Slacks are in ps with the derates and the clock uncertainty. A write clock drives"
  puts $report "no output, so it has no capturing flops."
  puts $report ""
  set format "%-46s %-6s %7s  %5s %7s %7s %7s %7s  %5s %7s %7s %7s %7s"
  puts $report [string trimright [format "%-46s %-6s %7s  %-37s  %s" "" "" "" "flops launching into the pin" "flops capturing from the pin"]]
  puts $report [format $format "macro clock pin" corner arrival count min max setup hold count min max setup hold]
  foreach row [lsort -index 2 [lsort -index 1 -decreasing $rows]] {
    lassign $row - corner pin arrival launch capture
    set fields [list $pin $corner [value $arrival]]
    foreach side [list $launch $capture] {
      lassign $side count low high setup hold
      lappend fields $count [value $low] [value $high] [value $setup] [value $hold]
    }
    puts $report [format $format {*}$fields]
  }
  puts $report ""
  puts $report "count gives the clk flops on each side, and min and max their earliest and latest arrival."
  close $report
  puts "[expr {$failures ? "FAIL" : "pass"}]  arrival-report   [llength $rows] rows in $report_path"
  exit [expr {$failures ? 1 : 0}]
}

set check_corner $::env(CHECK_CORNER)
set keep_derates 1
source scripts/check_views.tcl
puts "parasitics $parasitics"

set bare [sinks_on_port [clock_sinks clk]]
if {$bare} {
  puts "FAIL  arrival-$check_corner       $bare clk sinks on the clk port's net, so no clock tree is built"
  exit 1
}

# settings for the report's header
set standard_cells [lsearch -all -inline -glob [lmap file $liberty_files { file tail $file }] asap7sc7p5t_*]
set thresholds [lsort -unique [lmap name $standard_cells { lindex [split $name _] 2 }]]
set macro_views [lsearch -all -inline -glob [lmap file $liberty_files { file tail $file }] fakeregfile*]
puts "libraries [llength $standard_cells] asap7sc7p5t files of the [join [lrange $thresholds 0 end-1] {, }] and [lindex $thresholds end]\
  cells at $check_corner, and [join $macro_views { and }], from $platform_dir/lib/NLDM"
puts "constraints $func_sdc (func mode, scan_en at [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]])"

# The derates are read back from the timer, so that the header gives what
# the timing used.
set written [file join [file dirname $report_path] clock_arrival_[pid].sdc]
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set derates [dict create]
set stream [open $written]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_timing_derate (.*)$} $line -> words]} continue
  set object "cells and nets"
  if {[regexp -- {-net_delay} $words]} { set object nets }
  if {[regexp -- {-cell_delay} $words]} { set object cells }
  regexp {get_lib_cells \{[^/]*/([^\}]+)\}} $words -> object
  regexp -- {-(early|late) ([0-9.]+)} $words -> side factor
  dict set derates $object $side [format %.2f $factor]
}
close $stream
file delete $written
# write_sdc prints the library-cell derates in no fixed order, so they are
# sorted, after the derates on all cells and nets.
set general [lmap object {{cells and nets} cells nets} { expr {[dict exists $derates $object] ? $object : [continue]} }]
set objects [concat $general [lsort [lmap object [dict keys $derates] { expr {$object in $general ? [continue] : $object} }]]]
puts "derates [join [lmap object $objects { format "%s %s early and %s late" $object [dict get $derates $object early] [dict get $derates $object late] }] {, }]"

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

proc arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc worst_slack {side args} {
  set slacks [lmap path [sta::find_timing_paths -path_delay $side {*}$args] { get_property $path slack }]
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
}

# count, earliest and latest arrival of clk flops, or nothing without one
proc flop_summary {pins} {
  upvar others others
  set arrivals [list]
  set clk_pins [list]
  foreach pin $pins {
    if {"clk" ni [clock_names $pin]} { incr others; continue }
    lappend clk_pins $pin
    lappend arrivals [arrival $pin]
  }
  if {![llength $arrivals]} { return [list [list 0 "" ""] {}] }
  return [list [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]] $clk_pins]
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

    set launching [dict create]
    if {[llength $timed_inputs]} {
      foreach start [get_fanin -to $timed_inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} { dict set launching [get_full_name $start] $start }
      }
    }
    lassign [flop_summary [dict values $launching]] launch launch_pins
    if {[llength $launch_pins]} {
      lappend launch [worst_slack max -from $launch_pins -to $timed_inputs] [worst_slack min -from $launch_pins -to $timed_inputs]
    }

    set capturing [dict create]
    if {[llength $timed_outputs]} {
      foreach pin [register_clock_pins [get_fanout -from $timed_outputs -endpoints_only -flat]] {
        dict set capturing [get_full_name $pin] $pin
      }
    }
    lassign [flop_summary [dict values $capturing]] capture capture_pins
    if {[llength $capture_pins]} {
      lappend capture [worst_slack max -from $clock_pin] [worst_slack min -from $clock_pin]
    }

    if {![llength $launch_pins] && ![llength $capture_pins]} {
      lappend empty [get_full_name $clock_pin]
      continue
    }
    puts [list row $check_corner [get_full_name $clock_pin] [arrival $clock_pin] $launch $capture]
    incr rows
  }
}

set detail "$rows macro clock pins, $others flops of other clocks left out, parasitics $parasitics"
if {$rows == 0 || [llength $empty]} {
  puts "FAIL  arrival-$check_corner       $detail, [llength $empty] pins without clk flops: [lrange $empty 0 4]"
  exit 1
}
puts "pass  arrival-$check_corner       $detail"
