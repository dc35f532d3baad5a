if {[info exists ::env(ECO_CLOCK_RULE)] && $::env(ECO_CLOCK_RULE) ne "keep"} {
  error "ECO_CLOCK_RULE is keep or unset, not $::env(ECO_CLOCK_RULE)"
}

set input_db build/flow/5_2_route.odb
set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
read_spef -corner slow $flow_dir/5_2_route.spef
read_spef -corner fast $flow_dir/5_2_route.spef

set report [open $flow_dir/reports/5_3_eco.rpt w]
report_timing_summary $report "timing on extracted parasitics, before the ECO"
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded > $flow_dir/reports/5_3_eco_hold_before.rpt

# hold repair
# The clock-tree and global-route stages leave hold with a margin, and this
# stage repairs what routing took from it.
set names_before [dict create]
foreach inst [$block getInsts] { dict set names_before [$inst getName] 1 }
global_route -start_incremental

# With ECO_REPAIR_DESIGN set, slew and load are repaired on the extracted
# wires first. The detailed route lengthens some nets beyond what the global
# route showed, and a weak flop output then drove 0.39 ns of slew at SS. The
# 20% margin leaves room for the leakage swap that follows.
if {[info exists ::env(ECO_REPAIR_DESIGN)]} {
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [$inst getMaster] }
  repair_design -slew_margin 20 -verbose
  set resized [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [$inst getMaster]} { lappend resized $inst }
  }
  puts $report "design_cells_added  [expr {[llength [$block getInsts]] - [dict size $names_before]}]"
  puts $report "design_cells_sized  [llength $resized]"
}
if {[info exists ::env(HOLD_MARGIN_ROUTED)]} {
  set hold_margin $::env(HOLD_MARGIN_ROUTED)
} else {
  set hold_margin 10
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2 -verbose

# A release that sets its own margin mends what the repair left on the
# extracted wires, and shrinks the new delay cells.
if {[info exists ::env(HOLD_MARGIN_ROUTED)]} {
  source flow/hold_repair.tcl
  read_spef -corner slow $flow_dir/5_2_route.spef
  read_spef -corner fast $flow_dir/5_2_route.spef
  puts $report "hold_cells_mended   [llength [mend_hold_endpoints $hold_margin]]"
}

set added [list]
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} { lappend added $inst }
}
if {[info exists ::env(ECO_REPAIR_DESIGN)]} { lappend added {*}$resized }
if {[info exists ::env(ECO_REPAIR_DESIGN)]} {
  set new_hold 0
  foreach inst $added {
    if {[regexp {hold[0-9]+$} [$inst getName]] && ![dict exists $names_before [$inst getName]]} { incr new_hold }
  }
  puts $report "hold_buffers_added  $new_hold"
} else {
  puts $report "hold_buffers_added  [llength $added]"
}

# A release may bring each output's port buffer back beside its pin. The
# timing model's clock-to-output table leaves out what the port load adds
# to the wire between that buffer and the pin, and release 1.2's placement
# left irq's buffer 34 um from its pin, 3.2 ps beyond the model.
if {[info exists ::env(PORT_BUFFER_REACH)]} {
  set reach [ord::microns_to_dbu $::env(PORT_BUFFER_REACH)]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^output[0-9]+$} [[$driver getInst] getName]]} continue
    set buffer [$driver getInst]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance <= $reach} continue
    set y [expr {$pin_y < [$core yMin] ? [$core yMin] : [$core yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setLocation $pin_x $y
    lappend added $buffer
    puts $report [format "port_buffer_moved   %s of %s, %.1f um from its pin" [$buffer getName] [$bterm getName] [ord::dbu_to_microns $distance]]
    incr moved
  }
  puts $report "port_buffers_moved  $moved"
}

if {[info exists ::env(HOLD_MARGIN_ROUTED)]} {
  # Only new delay cells are shrunk. A hold cell that repair_design resized
  # for slew keeps its new size.
  set hold_cells [list]
  foreach inst $added {
    if {[regexp {hold[0-9]+$} [$inst getName]] && ![dict exists $names_before [$inst getName]]} { lappend hold_cells $inst }
  }
  puts $report "hold_cells_shrunk   [shrink_hold_cells $hold_cells $hold_margin]"
}

# Only the new cells move, into the gaps that filler will later take, and
# each keeps one site clear on either side.
if {[llength $added]} {
  set_placement_padding -instances [get_cells [lmap inst $added { $inst getName }]] -left 1 -right 1
  set locked [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set touched [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts $report "nets_rerouted       [dict size $touched]"
}
global_route -end_incremental

# The router may rip up a net that the ECO left alone to clear a conflict
# beside it, and then stop with DRT-1231 at a pin of that net that it finds
# without an access point. Such a net routes once its wires are removed as
# well, so ECO_RELAY_NETS names the nets of the pins that a run stopped at.
# Routing again in the same session after the stop left 491 violations that
# no iteration cleared, so each such net is added here and the stage rerun.
proc route_eco {block report} {
  global flow_dir
  if {[info exists ::env(ECO_RELAY_NETS)]} {
    foreach name $::env(ECO_RELAY_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        close $report
        error "no net $name to lay again"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts $report "net_relaid          $name, [llength [$net getITerms]] pins"
    }
  }
  detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# The router checks the wires that it reads against their net's rule, and the
# clock tree's double-spacing rule can't be met by the pin wires that the
# first route laid beside the rails (runs/eco_route.rst). The rule is taken
# off before an ECO route and put back on the same nets right after it, and
# the clock wires stay where they are.
# With ECO_CLOCK_RULE=keep the rule stays on, and the clock nets' wires are
# removed and laid again by the same route. The router tapers a rule net's
# pin wires to the default spacing only where it lays them itself, and reads
# every wire of a routed net back under the rule. The new wires of the ECO
# then keep the rule's spacing from the clock wires.
if {[llength $added] && [info exists ::env(ECO_CLOCK_RULE)]} {
  set relaid 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    if {![llength [$net getGuides]]} {
      close $report
      error "clock net [$net getName] has no route guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr relaid
  }
  puts $report "clock_nets_relaid   $relaid, rule kept"
  route_eco $block $report
} elseif {[llength $added]} {
  set cleared [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set cleared [$net getName] [$rule getName]
      $net setNonDefaultRule NULL
    }
  }
  route_eco $block $report

  set restored 0
  dict for {name rule} $cleared {
    set net [$block findNet $name]
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
    if {[$net getNonDefaultRule] ne "NULL"} { incr restored }
  }
  puts $report "rule_restored       $restored of [dict size $cleared] nets"
  if {$restored != [dict size $cleared]} {
    close $report
    error "the rule went back on $restored of [dict size $cleared] nets"
  }
}

if {[llength $added]} {
  set violations 0
  set in [open $flow_dir/reports/5_3_eco_drc.rpt r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $in
  puts $report "router_violations   $violations"
  if {$violations} {
    close $report
    error "the ECO route left $violations violations"
  }
}

# the final stage extracts and times the result
puts $report [format "cell_area_um2       %.1f" [cell_area $block]]
close $report

write_db $flow_dir/5_3_eco.odb
