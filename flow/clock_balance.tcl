# Sourced by the clock-tree stage of a release that balances its gated
# branches, once the tree is built and the SDC read with propagated clocks.

# The tree builder balances a clock gate's branch against the free tree
# with delay buffers ahead of the gate, and does it coarsely: on release
# 1.2's placement it chained the history capture gates of lanes 0 to 3
# behind one another, and lanes 2 and 3 came out about 40 ps after the
# median flop. A delay buffer whose flops all land more than half its delay
# after the median flop is removed here, and a gate whose flops all land
# that much before it gets one.
set delay_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

proc plain_name {inst} { return [string map {\\ ""} [$inst getName]] }

# flop clock pins below a net, through clock buffers and gates
proc sinks_below {net} {
  set pins [list]
  if {$net eq "NULL"} { return $pins }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set out [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]
      lappend pins {*}[sinks_below [[$inst findITerm $out] getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend pins "[plain_name $inst]/CLK"
    }
  }
  return $pins
}

proc buffer_delay {buffer} {
  sta::worst_slack_cmd max
  set name [plain_name $buffer]
  set output [pin_arrival [get_pins $name/Y] clk]
  set input [pin_arrival [get_pins $name/A] clk]
  if {$output eq "" || $input eq ""} { error "no clk arrival at $name" }
  return [expr {$output - $input}]
}

set arrivals [clock_arrivals clk]
set flop_arrivals [list]
dict for {pin arrival} $arrivals {
  if {![regexp {/[rw]clk$} $pin]} { lappend flop_arrivals $arrival }
}
set sorted [lsort -real $flop_arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]

proc excess_range {pins} {
  global arrivals median
  set values [lmap pin $pins { expr {[dict get $arrivals $pin] - $median} }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set delay_estimate ""
foreach buffer [$block getInsts] {
  if {[regexp {^delaybuf_} [$buffer getName]]} { set delay_estimate [buffer_delay $buffer]; break }
}
if {$delay_estimate eq ""} { set delay_estimate [expr {1e9}] }

# late branches: remove a delay buffer whose flops are all late by more
# than half its delay, one at a time from the top of the tree
set removed [list]
while {1} {
  set candidate ""
  foreach buffer [$block getInsts] {
    if {![regexp {^delaybuf_} [$buffer getName]]} continue
    set pins [sinks_below [[$buffer findITerm Y] getNet]]
    if {![llength $pins]} continue
    set delay [buffer_delay $buffer]
    lassign [excess_range $pins] low high
    if {$low > $delay / 2 && ($candidate eq "" || [llength $pins] > [lindex $candidate 1])} {
      set candidate [list $buffer [llength $pins] $delay $low $high]
    }
  }
  if {$candidate eq ""} break
  lassign $candidate buffer count delay low high
  lappend removed [list [$buffer getName] $count $delay $low $high]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach load $loads { $load connect $input }
  set arrivals [clock_arrivals clk]
}

# early branches: a delay buffer ahead of a gate whose flops are all early
# by more than half its delay
set inserted [list]
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
  set pins [sinks_below [[$gate findITerm GCLK] getNet]]
  if {![llength $pins] || ![dict exists $arrivals [lindex $pins 0]]} continue
  lassign [excess_range $pins] low high
  set count 0
  while {$high < -$delay_estimate / 2} {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set index [llength $inserted]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_balance_$index]
    set box [$gate getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block clknet_balance_$index]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $clock_pin disconnect
    $clock_pin connect $new_net
    lappend inserted [list [plain_name $gate] [llength $pins] $low $high]
    set high [expr {$high + $delay_estimate}]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

set arrivals [clock_arrivals clk]
set report [open $flow_dir/reports/4_1_clock_balance.rpt w]
puts $report [format "median flop arrival at the slow corner %.1f ps, arrivals below against it" $median]
puts $report "delay buffers removed"
puts $report [format "  %-20s %6s %8s %8s %8s" buffer flops delay earliest latest]
foreach entry $removed { puts $report [format "  %-20s %6d %8.1f %8.1f %8.1f" {*}$entry] }
puts $report "delay buffers added ahead of a clock gate"
puts $report [format "  %-48s %6s %8s %8s" gate flops earliest latest]
foreach entry $inserted { puts $report [format "  %-48s %6d %8.1f %8.1f" {*}$entry] }
close $report
