set check_corner SS
source scripts/check_views.tcl

set failures 0
proc verdict {name pass detail} {
  global failures
  if {$pass} {
    puts [format "pass  %-16s %s" $name $detail]
  } else {
    incr failures
    puts [format "FAIL  %-16s %s" $name $detail]
  }
}

# tree: every clock has sinks, and none hangs on the clock port's own net
foreach clock {clk pclk} {
  set sinks [clock_sinks $clock]
  set bare [sinks_on_port $sinks]
  verdict "tree-$clock" [expr {[dict size $sinks] > 0 && $bare == 0}] \
    "[dict size $sinks] sinks, $bare on the port's net, parasitics $parasitics"
  dict set all_sinks $clock $sinks
}
if {$failures} { exit 1 }

# insertion delay at every flop and macro clock pin, both clocks
foreach clock {clk pclk} {
  set latest -1e9
  set latest_pin ""
  set earliest 1e9
  foreach {name pin} [dict get $all_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
    if {[get_property $pin arrival_min_rise] < $earliest} { set earliest [get_property $pin arrival_min_rise] }
  }
  verdict "insertion-$clock" [expr {$latest <= 350.0}] \
    [format "%.1f ps at %s, earliest sink %.1f ps, limit 350 ps" $latest $latest_pin $earliest]
}

# skew within the clk domain, flops and macro clock pins together
set flop_arrivals [list]
set macro_arrivals [list]
set latest -1e9
set earliest 1e9
foreach {name pin} [dict get $all_sinks clk] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late > $latest} { set latest $late; set latest_pin $name }
  if {$early < $earliest} { set earliest $early; set earliest_pin $name }
  if {[is_macro_pin $pin]} { lappend macro_arrivals $late } else { lappend flop_arrivals $late }
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }
set skew [expr {$latest - $earliest}]
verdict skew-clk [expr {$skew <= 80.0}] \
  [format "%.1f ps from %s (%.1f) to %s (%.1f), flop mean %.1f ps, macro pin mean %.1f ps over %d pins, limit 80 ps" \
    $skew $earliest_pin $earliest $latest_pin $latest [mean $flop_arrivals] [mean $macro_arrivals] [llength $macro_arrivals]]

# The spread of the port registers about the mean arrival is judged by the
# sign-off command's clocks check, so it is not repeated here.

exit [expr {$failures ? 1 : 0}]
