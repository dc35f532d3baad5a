# Sourced by the clock-tree stage of a release that schedules clock
# arrivals, once the tree is built and the SDC read with propagated clocks.

# Every macro input has a hold time of 50 ps, and its setup paths have over
# 400 ps to spare, so each register file is clocked ahead of the flops that
# launch into it. Its clock buffer moves up the tree to the net whose
# arrival brings the macro closest to its target, and is then sized to
# reach it. The advance is bounded by the skew limit, which takes the macro
# clock pins and the flops together.
set macro_advance $::env(MACRO_CLOCK_ADVANCE)

# A buffer hung high up the tree lengthens that net's wire and loads it,
# which delays every flop below it, so the climb is limited.
set steps $::env(CLOCK_SCHEDULE_STEPS)

proc slow_arrival {pin_name} {
  set arrival [pin_arrival [get_pins $pin_name] clk]
  if {$arrival eq ""} { error "no clk arrival at $pin_name" }
  return $arrival
}

proc mean_arrival {pin_names} {
  set sum 0.0
  foreach pin $pin_names { set sum [expr {$sum + [slow_arrival $pin]}] }
  return [expr {$sum / [llength $pin_names]}]
}

proc plain {name} { return [string map {\\ ""} $name] }

sta::worst_slack_cmd max
set entries [list]

# register files, against the flops that launch into them
foreach buffer [$block getInsts] {
  if {![regexp {^clkbuf_macro_[0-9]+$} [$buffer getName]]} continue
  set macro ""
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} { set macro [$iterm getInst] }
  }
  set macro_name [plain [$macro getName]]
  set inputs [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"]
  set launch [list]
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[regexp {/CLK$} [get_full_name $pin]]} { lappend launch [get_full_name $pin] }
  }
  if {![llength $launch]} { error "no flop launches into $macro_name" }
  lappend entries [list $buffer [list $macro_name/rclk] [expr {[mean_arrival $launch] - $macro_advance}]]
}

# Each step up the tree drops one clock buffer from the path. The arrival
# at a candidate net is taken at its driver's output.
set moves [list]
foreach entry $entries {
  lassign $entry buffer pins target
  set now [mean_arrival $pins]
  set net [[$buffer findITerm A] getNet]
  set base [slow_arrival [plain [[[$net getFirstOutput] getInst] getName]]/Y]
  set best $net
  set best_arrival $now
  for {set step 0} {$step < $steps} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
    set upper [$net getFirstOutput]
    if {$upper eq "NULL"} break
    set predicted [expr {$now - $base + [slow_arrival [plain [[$upper getInst] getName]]/Y]}]
    if {abs($predicted - $target) < abs($best_arrival - $target)} {
      set best $net
      set best_arrival $predicted
    }
  }
  lappend moves [list $buffer $pins $target $now $best_arrival [[[$buffer findITerm A] getNet] getName] [$best getName]]
  if {$best ne [[$buffer findITerm A] getNet]} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
}
estimate_parasitics -placement

# A tree level is about 30 ps, so the buffer's size then brings its sinks
# to the target within a few ps. Sizes only change the buffer's own delay,
# so the wires' estimates stand.
set sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
set report [open $flow_dir/reports/4_1_clock_schedule.rpt w]
puts $report "macro clock buffers at the slow corner, arrivals in ps"
puts $report "macro advance $macro_advance ps from the mean arrival of the launching flops"
puts $report [format "%-24s %-44s %7s %7s %9s %-8s %7s  %s" buffer "first sink" target was predicted size arrival "net before -> after"]
foreach move $moves {
  lassign $move buffer pins target now predicted before after
  set best ""
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    sta::worst_slack_cmd max
    set arrival [mean_arrival $pins]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { set best [list $size $arrival] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]_ASAP7_75t_L]
  puts $report [format "%-24s %-44s %7.1f %7.1f %9.1f %-8s %7.1f  %s -> %s" [$buffer getName] [lindex $pins 0] $target $now $predicted {*}$best $before $after]
}
close $report
sta::worst_slack_cmd max
