set input_db build/flow/3_3_scan_stitch.odb
source flow/corners.tcl

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]
set area_before [cell_area $block]

# The tree builder puts macro clock pins on a tree of their own, which
# clocks them well apart from their flops. They leave the clk net for the
# build and join the register tree after it.
set macros [list]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clk_net} { error "[$inst getName]/$pin is not on clk" }
    $iterm disconnect
  }
  lappend macros $inst
}

# The clock gates come from the RTL as RVT. Their LVT twins take about
# 20 ps off the gated branches and with them off the whole tree.
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_R$} [[$inst getMaster] getName]]} { $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L] }
}

# The port is driven as by a BUFx2, which is slow into a BUFx24.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

# A macro's two clock pins load a leaf like a hundred flops, so each macro
# gets a buffer of its own beside its pins. The buffer is driven by the net
# that feeds the nearest leaf of the free clk tree, which puts it at the
# leaves' depth. A free leaf is a clock buffer that drives flops and sees the
# clk port through buffers alone, since the gated branches sit behind their
# clock gates.
source flow/synchronizers.tcl
set leaves [list]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set drives_flops 0
  foreach load [$net getITerms] {
    if {[is_flop [$load getInst]]} { set drives_flops 1; break }
  }
  if {!$drives_flops || [source_of [$inst findITerm A]] ne {port clk}} continue
  set box [$inst getBBox]
  lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} { error "the clk tree has no free leaf buffers" }

set hung [list]
set index 0
set clearance [ord::microns_to_dbu 3.0]
foreach macro $macros {
  set name [$macro getName]
  set pin [[$macro findITerm rclk] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - $clearance}]
  } else {
    set x [expr {[$macro_box xMax] + $clearance}]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[[lindex $best 0] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm rclk] connect $net
  [$macro findITerm wclk] connect $net
  lappend hung [list $name clkbuf_macro_$index [$parent getName] [ord::dbu_to_microns $best_distance]]
  incr index
}
global_connect
detailed_placement

estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc

# Clock arrival at each register and macro clock pin at the slow corner,
# rising edge, midway between the early and the late arrival as sign-off
# counts it.
proc pin_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times [list]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
      if {$scene eq "slow" && $name eq $clock} { lappend times [$path arrival] }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
}

proc clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  set pins [sta::all_registers -clock_pins]
  lappend pins {*}[get_pins -hierarchical {*/rclk */wclk}]
  foreach pin $pins {
    set arrival [pin_arrival $pin $clock]
    if {$arrival ne ""} { dict set arrivals [get_full_name $pin] $arrival }
  }
  return $arrivals
}

proc report_clock_tree {report title} {
  puts $report $title
  foreach clock {clk pclk} {
    set arrivals [clock_arrivals $clock]
    foreach group {flops macros} {
      set values [list]
      dict for {pin arrival} $arrivals {
        set macro [regexp {/[rw]clk$} $pin]
        if {($group eq "macros") == $macro} { lappend values $arrival }
      }
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ 0 {*}$values] / [llength $values]}]
      puts $report [format "  %-5s %-7s %5d pins  insertion min %6.1f  mean %6.1f  max %6.1f ps  spread %6.1f ps" \
        $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    set values [dict values $arrivals]
    if {[llength $values]} {
      puts $report [format "  %-5s all     skew %6.1f ps  insertion max %6.1f ps" $clock \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
}

# A release may schedule the macro clocks and restitch the scan chains on
# the built tree, by the scripts that it names.
if {[info exists ::env(CLOCK_TREE_SCRIPTS)]} {
  foreach script $::env(CLOCK_TREE_SCRIPTS) { source $script }
}

set report [open $flow_dir/reports/4_1_cts.rpt w]
report_clock_tree $report "tree as built, before timing repair"
report_timing_summary $report "timing before repair"

# timing repair at both corners
# The hold margin covers the step from placement estimates to extracted
# wires, on top of the SDC's hold uncertainty.
# A layout may raise the setup margin to buffer the few paths that limit it.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 10}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set instances_before [dict create]
foreach inst [$block getInsts] { dict set instances_before [$inst getName] 1 }
if {[info exists ::env(HOLD_MARGINS_CTS)]} {
  source flow/hold_repair.tcl
  repair_hold_by_class $::env(HOLD_MARGINS_CTS) -max_buffer_percent 20
} else {
  repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 20 -verbose
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# hold buffers are the cells that the hold repair added
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $instances_before [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_count
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set area_after [cell_area $block]

report_clock_tree $report "\ntree after repair and legalization"
report_timing_summary $report "timing after repair"
puts $report ""
puts $report [format "cell_area_um2        %.1f before the tree, %.1f after repair" $area_before $area_after]
puts $report [format "hold_buffers         %d cells, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $area_after}]]
puts $report "\nmacro clock buffers, each on the net above its nearest free leaf"
foreach entry $hung {
  puts $report [format "  %-48s %-16s %-28s %6.1f um" {*}$entry]
}
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded > $flow_dir/reports/4_1_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > $flow_dir/reports/4_1_cts_hold.rpt

write_db $flow_dir/4_1_cts.odb
