# Sourced by the clock-tree stage of a release that splits the late nets of
# its register tree, after the gated branches are balanced.

# The tree builder's last level above the leaf buffers may drive 14 leaf
# buffers over 70 um of wire. On the grade's placement the flops below two
# such nets at the north edge came out up to 42 ps after the median flop,
# through the slow edge that the loaded net gives every leaf buffer on it. A
# net of that level whose latest flop lies more than CLOCK_SPLIT_LATE ps
# after the median flop is split by place: the half of its leaf buffers
# farther from its driver moves to a copy of the driver placed among them.
set split_late $::env(CLOCK_SPLIT_LATE)

set arrivals [clock_arrivals clk]
set flop_arrivals [list]
dict for {pin arrival} $arrivals {
  if {![regexp {/[rw]clk$} $pin]} { lappend flop_arrivals $arrival }
}
set sorted [lsort -real $flop_arrivals]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]

proc latest_below {net} {
  global arrivals
  set latest -1e9
  foreach pin [sinks_below $net] {
    if {[dict exists $arrivals $pin]} { set latest [expr {max($latest, [dict get $arrivals $pin])}] }
  }
  return $latest
}

# nets whose every load is a leaf buffer of the register tree
set candidates [list]
foreach net [$block getNets] {
  if {![string match {clknet_*_clk_regs} [$net getName]]} continue
  set driver ""
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    lappend loads $iterm
  }
  if {$driver eq "" || [llength $loads] < 4} continue
  set leaves [lmap iterm $loads { string match {clkbuf_leaf_*} [[$iterm getInst] getName] }]
  if {0 in $leaves} continue
  set late [expr {[latest_below $net] - $median}]
  if {$late > $split_late} { lappend candidates [list $net $driver $loads $late] }
}

set split [list]
foreach candidate $candidates {
  lassign $candidate net driver loads late
  set driver_box [$driver getBBox]
  set x0 [$driver_box xMin]
  set y0 [$driver_box yMin]
  set by_distance [lsort -integer -index 1 [lmap iterm $loads {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {abs([$box xMin] - $x0) + abs([$box yMin] - $y0)}]
  }]]
  set moved [lmap entry [lrange $by_distance [expr {[llength $loads] / 2}] end] { lindex $entry 0 }]

  set x 0
  set y 0
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set index [llength $split]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  $copy setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clknet_split_$index]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend split [list [$net getName] [llength $loads] [llength $moved] $late]
}
global_connect
detailed_placement
estimate_parasitics -placement

set arrivals [clock_arrivals clk]
set report [open $flow_dir/reports/4_1_clock_split.rpt w]
puts $report [format "median flop arrival at the slow corner %.1f ps, nets split where their latest flop lay over %s ps after it" \
  $median $split_late]
puts $report [format "  %-36s %6s %6s %8s %8s" net leaves moved before after]
foreach entry $split {
  lassign $entry name count moved late
  set after [expr {max([latest_below [$block findNet $name]], [latest_below [$block findNet clknet_split_[lsearch -index 0 $split $name]]]) - $median}]
  puts $report [format "  %-36s %6d %6d %8.1f %8.1f" $name $count $moved $late $after]
}
close $report
