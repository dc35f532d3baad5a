set input_db build/flow/3_2_place.odb
source flow/setup.tcl
source flow/synchronizers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set chain_limit 600
set chain_count [llength [get_ports {scan_in[*]}]]

# scan flops by clock domain
# Synchronizer stages stay plain flops after the scan swap, so no chain can
# hold or end on one. They are looked up again here to make sure of it.
set synchronizers [synchronizer_flops $block]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  if {[dict exists $synchronizers $inst]} { error "synchronizer [$inst getName] is a scan flop" }
  set root [clock_root $inst]
  if {$root ni {clk pclk}} { error "scan flop [$inst getName] has no clock port behind it" }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

# chains per domain: pclk gets as many as it needs, clk the rest
set pclk_chains [expr {int(ceil([llength [dict get $domains pclk]] / double($chain_limit)))}]
set clk_chains [expr {$chain_count - $pclk_chains}]

# Each domain is cut by x into strips of equal flop count, one a chain. A
# chain climbs the west half of its strip row by row, turning at each row,
# and comes back down the east half, so that it starts and ends near its
# pins on the south edge.
proc snake {flops direction} {
  set rows [dict create]
  foreach flop $flops { dict lappend rows [lindex $flop 2] $flop }
  set ordered [list]
  set turn 0
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $y]]
    if {$turn} { set row [lreverse $row] }
    lappend ordered {*}$row
    set turn [expr {!$turn}]
  }
  if {$direction eq "down"} { set ordered [lreverse $ordered] }
  return $ordered
}

proc strips {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set chains [list]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * [llength $flops] / $count}]
    set last [expr {($k + 1) * [llength $flops] / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend chains [concat [snake $west up] [snake $east down]]
  }
  return $chains
}

set chains [list]
foreach domain {pclk clk} count [list $pclk_chains $clk_chains] {
  foreach chain [strips [dict get $domains $domain] $count] {
    set x 0
    foreach flop $chain { incr x [lindex $flop 1] }
    lappend chains [list $domain [expr {$x / [llength $chain]}] $chain]
  }
}

# ports
# The SDC times the pclk chains from pclk by their index, so they take the
# pin pairs that it names, and the clk strips take the rest in west to east
# order.
set ports [list]
for {set i 0} {$i < $chain_count} {incr i} {
  set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
  lappend ports [list $i [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set sdc [open constraints/peace_lpe_common.sdc r]
set sdc_text [read $sdc]
close $sdc
if {![regexp -line {^set pclk_scan_chains \{([0-9 ]+)\}} $sdc_text -> pclk_indices]} {
  error "constraints/peace_lpe_common.sdc sets no pclk_scan_chains"
}
if {[llength $pclk_indices] != $pclk_chains} {
  error "the SDC names [llength $pclk_indices] pclk chains, the pclk flops need $pclk_chains"
}
set assigned [dict create]
set free $ports
set pclk_ports [lsort -integer -index 1 [lmap index $pclk_indices { lsearch -inline -index 0 $ports $index }]]
foreach chain [lsort -integer -index 1 [lsearch -all -inline -index 0 $chains pclk]] port $pclk_ports {
  dict set assigned [lindex $port 0] $chain
  set free [lsearch -all -inline -not -index 0 $free [lindex $port 0]]
}
set free [lsort -integer -index 1 $free]
foreach chain [lsort -integer -index 1 [lsearch -all -inline -index 0 $chains clk]] port $free {
  dict set assigned [lindex $port 0] $chain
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

proc port_buffer {name port_x} {
  global db block core
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation $port_x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# stitching
# Every SDFH drives its QN, so each flop inverts what it passes on.
set removed_ties 0
dict for {index chain} $assigned {
  lassign $chain domain x flops
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set port_x [lindex [lsearch -inline -index 0 $ports $index] 1]

  set input_buffer [port_buffer scan_input_$index $port_x]
  [$input_buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$input_buffer findITerm Y] connect $net

  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # scan_out was tied low until now
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![regexp {^TIELO} [[$tie getMaster] getName]]} { error "scan_out\[$index\] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
    incr removed_ties
  }
  set output_buffer [port_buffer scan_output_$index $port_x]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $out_net
}
global_connect

# The port buffers stand on the core's edge and are legalized among the
# placed cells, which nothing else moves.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# chain report and chain list
set report [open $flow_dir/reports/3_3_scan_stitch.rpt w]
set list [open $flow_dir/reports/3_3_scan_chains.tsv w]
puts $list "# written by flow/scan_stitch.tcl: one row a flop, in shift order from scan_in"
puts $list "chain\tdomain\tposition\tinstance"
puts $report [format "%-5s %-6s %6s %9s %10s %9s  %-s" chain domain length wire_um inversions scan_out "first flop / last flop"]
foreach index [lsort -integer [dict keys $assigned]] {
  lassign [dict get $assigned $index] domain x flops
  set wire 0
  set previous ""
  set position 0
  foreach flop $flops {
    lassign $flop inst fx fy
    if {$previous ne ""} { incr wire [expr {abs($fx - [lindex $previous 1]) + abs($fy - [lindex $previous 2])}] }
    set previous $flop
    puts $list "$index\t$domain\t$position\t[$inst getName]"
    incr position
  }
  set length [llength $flops]
  set polarity [expr {$length % 2 ? "inverted" : "true"}]
  puts $report [format "%-5d %-6s %6d %9.1f %10d %9s  %s" $index $domain $length [ord::dbu_to_microns $wire] $length $polarity \
    [[lindex $flops 0 0] getName]]
  puts $report [format "%52s %s" "" [[lindex $flops end 0] getName]]
}
puts $report ""
puts $report "Each flop passes on its QN, so scan_out shows scan_in inverted when a chain's length is odd."
puts $report "scan_flops          [expr {[llength [dict get $domains clk]] + [llength [dict get $domains pclk]]}]"
puts $report "synchronizer_flops  [dict size $synchronizers] (not in any chain)"
puts $report "removed_tie_cells   $removed_ties"
close $report
close $list

write_db $flow_dir/3_3_scan_stitch.odb
