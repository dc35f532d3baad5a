set input_db build/flow/6_final.odb
set ::clock_tree_built 1
source flow/corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set change $::env(ECO_CHANGE)
set eco_dir $::env(ECO_DIR)
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef

set report [open $eco_dir/reports/7_1_edit.rpt w]
report_timing_summary $report "released layout, extracted"

set start_masters [dict create]
foreach inst [$block getInsts] { dict set start_masters [$inst getName] [[$inst getMaster] getName] }

set touched [dict create]

proc log {text} {
  global report
  puts $report $text
  puts $text
}

proc new_cell {master_name name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc input_iterms {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

global_route -start_incremental

switch $change {
  record {
    # A RECORD read returns the frame word, capture index and marker count
    # only while the record-valid bit is 1. Each record flop's output is
    # gated with the valid flop where it enters the command response, and
    # stays as it is on the flop's own enable loop and its scan path.
    set response_pattern {^u_command\.command_response_(data|markers)\[[0-9]+\]\$[^/]*/D$}
    set valid [$block findInst {u_sequencer.record_valid$_SDFFE_PP0P_}]
    set valid_low [[$valid findITerm QN] getNet]
    log "record valid     [$valid getName] QN, net [$valid_low getName]"

    # Where a load reaches the response and other endpoints too, the walk
    # goes on behind it, which only an inverter or a buffer allows.
    proc gate_points {net inverted} {
      global response_pattern
      set points [list]
      foreach iterm [input_iterms $net] {
        set ends [lmap pin [get_fanout -from [get_pins [pin_name $iterm]] -endpoints_only -flat] { get_full_name $pin }]
        set response [llength [lsearch -all -regexp $ends $response_pattern]]
        if {$response == 0} continue
        if {$response == [llength $ends]} {
          lappend points [list $iterm $inverted]
          continue
        }
        set function [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(INV|BUF|HB)} $function]} {
          error "[pin_name $iterm] ($function) feeds the response and other endpoints"
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        lappend points {*}[gate_points $output [expr {[string match INV* $function] ? !$inverted : $inverted}]]
      }
      return $points
    }

    set count 0
    foreach inst [$block getInsts] {
      if {![regexp {^u_sequencer\.record_(index|frame_word|markers)\\\[([0-9]+)\\\]} [$inst getName] -> field bit]} continue
      set record_low [[$inst findITerm QN] getNet]
      set points [gate_points $record_low 1]
      if {![llength $points]} { error "[$inst getName] reaches no command response" }
      set index 0
      foreach point $points {
        lassign $point iterm inverted
        set load_net [$iterm getNet]
        dict set touched [$load_net getName] $load_net
        set name eco_record_${field}_${bit}[expr {$index ? "_$index" : ""}]
        set gated [odb::dbNet_create $block $name]
        # The flop gives QN only. Behind an odd number of inverters the gate
        # takes the flop's QN and gives the record bit AND valid.
        if {$inverted} {
          set gate [new_cell OR2x2_ASAP7_75t_R ${name}_gate {*}[[$iterm getInst] getLocation]]
          [$gate findITerm A] connect $load_net
        } else {
          set gate [new_cell NOR2x1_ASAP7_75t_R ${name}_gate {*}[[$iterm getInst] getLocation]]
          [$gate findITerm A] connect $record_low
        }
        [$gate findITerm B] connect $valid_low
        [$gate findITerm Y] connect $gated
        $iterm disconnect
        $iterm connect $gated
        log "added            [$gate getName] [[$gate getMaster] getName], A on [[[$gate findITerm A] getNet] getName], B on [$valid_low getName]"
        log "reconnected      [pin_name $iterm] from [$load_net getName] to $name"
        incr count
        incr index
      }
    }
    log "record gates     $count"
    global_connect
  }
  hold_margin {}
  default {
    error "unknown ECO change $change"
  }
}

# The repair may only add cells: a start cell that it resizes stops the
# stage below. The gates' nets are repaired on placement estimates, and the
# paths through them are timed on the released parasitics again.
if {$change eq "record"} {
  estimate_parasitics -placement
  repair_design -verbose
  read_spef -corner slow $flow_dir/6_final.spef
  read_spef -corner fast $flow_dir/6_final.spef
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -skip_crit_vt_swap -verbose
  repair_timing -hold -hold_margin 10 -setup_margin 0 -verbose
} else {
  set margin $::env(ECO_HOLD_MARGIN)
  log "hold margin      $margin ps"
  repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent 2 -verbose
}
global_connect

set added [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    error "the ECO resized the start cell $name"
  }
}
log "cells_added      [llength $added]"

# Fill comes out everywhere while the new cells are legalized among locked
# start cells, each keeping one site clear of them, and goes back wherever
# no new cell took its sites.
set fill [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  odb::dbInst_destroy $inst
}
# The timer finds a cell by its database name, which get_cells can't take
# where the name holds a hierarchy separator.
set_placement_padding -instances [lmap inst $added { sta::find_instance [$inst getName] }] -left 1 -right 1
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set boxes [lmap inst $added { $inst getBBox }]
set displaced [list]
foreach record $fill {
  lassign $record name master_name x y orient status
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $boxes {
    if {$x < [$box xMax] && [$box xMin] < $right && $y < [$box yMax] && [$box yMin] < $top} { set free 0; break }
  }
  if {!$free} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
foreach inst $added {
  log [format "placed           %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] { expr {$value / 1000.0} }]]
}
log "fill_displaced   [llength $displaced] [lsort $displaced]"

# Every net on a new cell, and every net that lost a load to one, is routed
# again. The others keep their wires.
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
global_route -end_incremental
log "nets_rerouted    [dict size $touched]"

report_timing_summary $report "after the edit, new wires estimated from global routes"
puts $report [format "cell_area_um2    %.1f" [cell_area $block]]
close $report

write_db $eco_dir/7_1_edit.odb
