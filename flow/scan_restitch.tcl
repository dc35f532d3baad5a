# Sourced by the clock-tree stage of a release that restitches its chains,
# once the tree is built and the SDC read with propagated clocks.

# The chains keep the flops that the scan-stitch stage gave them. Each chain
# is reordered so that the flops of one leaf clock net follow each other,
# and the leaf nets follow one another from the latest clock arrival to the
# earliest. A flop's SI is then fed from a flop of its own leaf, or from one
# clocked later than itself, so a shift path needs no delay to meet hold.
#
# Visited strictly by arrival, the leaves of a chain lie scattered over its
# strip, and the chain's wire doubles. A release may set SCAN_LEAF_TOLERANCE
# and SCAN_LINK_SLACK (both ps). The next leaf is then the nearest of those
# whose mean arrival lies within the tolerance of the latest leaf still to
# be visited, and whose link from the flop before it is estimated to keep
# that hold slack at the fast corner. Where no leaf qualifies, the latest
# follows as before. A link between leaves loses the reconvergence credit of
# the clock path below their common buffer, so a small difference in
# arrival alone does not make it safe.
set chain_list $flow_dir/reports/3_3_scan_chains.tsv
set chains [dict create]
set in [open $chain_list r]
while {[gets $in line] >= 0} {
  if {[string match #* $line] || [string match chain\t* $line]} continue
  lassign [split $line \t] index domain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "$chain_list names $name, which is not in the database" }
  dict lappend chains $index $inst
  dict set chain_domain $index $domain
}
close $in
if {[dict size $chains] != [llength [get_ports {scan_in[*]}]]} { error "$chain_list lists [dict size $chains] chains" }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour walk through one leaf's flops
proc walk {flops start} {
  set ordered [list]
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set k 0} {$k < [llength $flops]} {incr k} {
      set d [distance $here [center [lindex $flops $k]]]
      if {$best_distance < 0 || $d < $best_distance} { set best $k; set best_distance $d }
    }
    set flop [lindex $flops $best]
    lappend ordered $flop
    set here [center $flop]
    set flops [lreplace $flops $best $best]
  }
  return $ordered
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set arrivals [dict merge [clock_arrivals clk] [clock_arrivals pclk]]
proc flop_arrival {inst} {
  global arrivals
  set pin [string map {\\ ""} [$inst getName]]/CLK
  if {![dict exists $arrivals $pin]} { error "no clock arrival at $pin" }
  return [dict get $arrivals $pin]
}

# The hold slack of a link between leaves is estimated from the chains as
# the scan-stitch stage left them. A flop's SI keeps its hold requirement
# but for the common clock path that it shares with its launching flop, whose
# spread between early and late arrival at the fast corner the timer credits
# back (clock reconvergence pessimism).
proc fast_clock_arrival {pin side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [list]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} { lappend times [$path arrival] }
  }
  $paths finish
  if {![llength $times]} { return 0.0 }
  return [expr {($side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]) * 1e12}]
}

proc clock_path {leaf} {
  global block clock_paths
  if {[dict exists $clock_paths $leaf]} { return [dict get $clock_paths $leaf] }
  set drivers [list]
  set net [$block findNet $leaf]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend drivers [string map {\\ ""} [$inst getName]]/[[$driver getMTerm] getName]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set net [$iterm getNet] }
    }
  }
  dict set clock_paths $leaf [lreverse $drivers]
  return [lreverse $drivers]
}

proc common_credit {first second} {
  global credits
  if {$first eq "" || $second eq ""} { return 0.0 }
  set common ""
  foreach a [clock_path $first] b [clock_path $second] {
    if {$a ne $b} break
    set common $a
  }
  if {$common eq ""} { return 0.0 }
  if {![dict exists $credits $common]} {
    dict set credits $common [expr {[fast_clock_arrival $common max] - [fast_clock_arrival $common min]}]
  }
  return [dict get $credits $common]
}

proc link_slack {from from_leaf flop leaf} {
  global launch required
  set to [string map {\\ ""} [$flop getName]]/SI
  set worst 1e9
  foreach edge {rise fall} {
    if {![dict exists $required $to $edge] || ![dict exists $launch $from $edge]} continue
    set worst [expr {min($worst, [dict get $launch $from $edge] - [dict get $required $to $edge])}]
  }
  return [expr {$worst + [common_credit $from_leaf $leaf]}]
}

if {[info exists ::env(SCAN_LEAF_TOLERANCE)]} {
  set clock_paths [dict create]
  set credits [dict create]
  set launch [dict create]
  set required [dict create]
  set links_in_order 0
  dict for {index flops} $chains {
    set previous [string map {\\ ""} [[$block findInst scan_input_$index] getName]]/Y
    set previous_leaf ""
    foreach edge {rise fall} { dict set launch $previous $edge [get_property [get_pins $previous] arrival_min_$edge] }
    foreach flop $flops {
      set name [string map {\\ ""} [$flop getName]]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set credit [common_credit $previous_leaf $leaf]
      foreach edge {rise fall} {
        dict set launch $name/QN $edge [get_property [get_pins $name/QN] arrival_min_$edge]
        set arrival [get_property [get_pins $name/SI] arrival_min_$edge]
        set slack [get_property [get_pins $name/SI] slack_min_$edge]
        if {[string is double -strict $arrival] && [string is double -strict $slack] && abs($slack) < 1e6} {
          dict set required $name/SI $edge [expr {$arrival - $slack + $credit}]
        }
      }
      set previous $name/QN
      set previous_leaf $leaf
    }
  }
}

set restitched [dict create]
dict for {index flops} $chains {
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [list]
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach flop $members { set sum [expr {$sum + [flop_arrival $flop]}] }
    lappend order [list $leaf [expr {$sum / [llength $members]}]]
  }
  set input_buffer [$block findInst scan_input_$index]
  set here [center $input_buffer]
  set ordered [list]
  if {[info exists ::env(SCAN_LEAF_TOLERANCE)]} {
    set remaining [concat {*}$order]
    set from [string map {\\ ""} [$input_buffer getName]]/Y
    set from_leaf ""
    while {[dict size $remaining]} {
      set latest [tcl::mathfunc::max {*}[dict values $remaining]]
      set next [lindex [lsort -real -decreasing -stride 2 -index 1 $remaining] 0]
      set nearest -1
      dict for {leaf arrival} $remaining {
        if {$arrival < $latest - $::env(SCAN_LEAF_TOLERANCE)} continue
        set entry ""
        set entry_distance -1
        foreach flop [dict get $leaves $leaf] {
          set d [distance $here [center $flop]]
          if {$entry_distance < 0 || $d < $entry_distance} { set entry $flop; set entry_distance $d }
        }
        if {[link_slack $from $from_leaf $entry $leaf] < $::env(SCAN_LINK_SLACK)} continue
        if {$nearest < 0 || $entry_distance < $nearest} { set next $leaf; set nearest $entry_distance }
      }
      if {$nearest < 0} { incr links_in_order }
      set walked [walk [dict get $leaves $next] $here]
      lappend ordered {*}$walked
      set here [center [lindex $walked end]]
      set from [string map {\\ ""} [[lindex $walked end] getName]]/QN
      set from_leaf $next
      dict unset remaining $next
    }
  } else {
    foreach entry [lsort -real -decreasing -index 1 $order] {
      set walked [walk [dict get $leaves [lindex $entry 0]] $here]
      lappend ordered {*}$walked
      set here [center [lindex $walked end]]
    }
  }
  if {[llength $ordered] != [llength $flops]} { error "chain $index lost flops in reordering" }
  dict set restitched $index $ordered
}

# stitching
# A QN net may reach its SI through a buffer of the stitch stage's repair.
# Such buffers drive nothing once their SI has moved, and are removed.
set touched [list]
dict for {index flops} $restitched {
  set net [[[$block findInst scan_input_$index] findITerm Y] getNet]
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
    $si connect $net
    set net [output_net $flop]
  }
  set output_pin [[$block findInst scan_output_$index] findITerm A]
  lappend touched [$output_pin getNet]
  $output_pin disconnect
  $output_pin connect $net
}

set removed 0
while {[llength $touched]} {
  set next [list]
  foreach net [lsort -unique $touched] {
    if {[$net getBTerms] ne "" || [$net getSigType] eq "CLOCK"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set touched [lsearch -all -inline -not $next NULL]
}

# chain list and report
set list [open $flow_dir/reports/4_1_scan_chains.tsv w]
puts $list "# written by flow/scan_restitch.tcl: one row a flop, in shift order from scan_in"
puts $list "chain\tdomain\tposition\tinstance"
set report [open $flow_dir/reports/4_1_scan_restitch.rpt w]
puts $report [format "%-5s %-6s %6s %7s %9s %9s %9s" chain domain length leaves wire_um was_um later_links]
proc chain_wire {flops} {
  set wire 0
  for {set k 1} {$k < [llength $flops]} {incr k} {
    incr wire [distance [center [lindex $flops [expr {$k - 1}]]] [center [lindex $flops $k]]]
  }
  return [ord::dbu_to_microns $wire]
}
foreach index [lsort -integer [dict keys $restitched]] {
  set flops [dict get $restitched $index]
  set later 0
  set leaves [dict create]
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set flop [lindex $flops $k]
    puts $list "$index\t[dict get $chain_domain $index]\t$k\t[$flop getName]"
    dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
    if {$k && [flop_arrival $flop] > [flop_arrival [lindex $flops [expr {$k - 1}]]] + 1.0} { incr later }
  }
  puts $report [format "%-5d %-6s %6d %7d %9.1f %9.1f %9d" $index [dict get $chain_domain $index] [llength $flops] \
    [dict size $leaves] [chain_wire $flops] [chain_wire [dict get $chains $index]] $later]
}
puts $report ""
puts $report "later_links counts the flops clocked more than 1 ps after the flop that feeds their SI."
puts $report "removed_buffers     $removed"
if {[info exists ::env(SCAN_LEAF_TOLERANCE)]} { puts $report "leaves_in_order     $links_in_order, where no leaf nearer kept $::env(SCAN_LINK_SLACK) ps" }
close $report
close $list

# legalize and repair the new chain nets
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
