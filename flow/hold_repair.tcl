# Hold repair with a margin for each class of endpoint. The classes are
# repaired from the largest margin down. While a class is repaired, the hold
# checks of the classes with smaller margins are switched off, so that they
# get no buffers for a margin that they don't need. Checks outside the
# three classes, such as output ports, stay on in every pass.
proc class_checks {class} {
  switch $class {
    scan { return {{SDFH* CLK SI}} }
    macro { return {{fakeregfile* wclk wdata_in} {fakeregfile* wclk wmask_in} {fakeregfile* wclk waddr_in}
                    {fakeregfile* wclk wen_in} {fakeregfile* rclk raddr_in} {fakeregfile* rclk ren_in}} }
    data { return {{SDFH* CLK D} {SDFH* CLK SE} {DFF* CLK D} {ICG* CLK ENA} {ICG* CLK SE}} }
  }
  error "unknown hold class $class"
}

proc switch_checks {class state} {
  foreach check [class_checks $class] {
    lassign $check cells from to
    set lib_cells [get_lib_cells */$cells]
    if {$state eq "off"} {
      set_disable_timing -from $from -to $to $lib_cells
    } else {
      unset_disable_timing -from $from -to $to $lib_cells
    }
  }
}

# The repair inserts one kind of delay cell, the one with the most delay per
# area, even where a small part of its delay is needed. Each new cell is
# swapped here for the smallest delay cell that keeps every path through it
# at the margin.
set ::hold_cell_ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

proc shrink_hold_cells {cells margin} {
  if {[info exists ::env(HOLD_SHRINK_FRESH)]} { return [shrink_hold_cells_fresh $cells $margin] }
  set db [ord::get_db]
  set shrunk 0
  foreach inst $cells {
    set original [$inst getMaster]
    set output [get_pins [string map {\\ ""} [$inst getName]]/Y]
    foreach name $::hold_cell_ladder {
      set master [$db findMaster $name]
      if {[$master getWidth] >= [$original getWidth]} break
      $inst swapMaster $master
      if {[get_property $output slack_min] >= $margin} { incr shrunk; break }
      $inst swapMaster $original
    }
  }
  return $shrunk
}

# A slack read right after a swap comes from OpenSTA's incremental update,
# which once showed a false 462 ps setup miss in the leakage stage. With
# HOLD_SHRINK_FRESH set, every slack that the shrink decides on is read
# after all delays are computed again. Cells that share a net are in one
# group and never swapped together, so the cells of a batch, one from each
# group, are judged at once, one ladder step after the other. A cell may
# still carry a path of another group, so the result is timed again and any
# swap that left its cell below the margin is undone.
proc fresh_slacks {cells} {
  sta::delays_invalid
  return [lmap inst $cells { get_property [get_pins [string map {\\ ""} [$inst getName]]/Y] slack_min }]
}

proc hold_cell_groups {cells} {
  set by_net [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict lappend by_net [$net getName] $inst }
    }
  }
  set group_of [dict create]
  set groups [list]
  foreach inst $cells {
    if {[dict exists $group_of $inst]} continue
    set members [list $inst]
    dict set group_of $inst [llength $groups]
    for {set k 0} {$k < [llength $members]} {incr k} {
      foreach iterm [[lindex $members $k] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [dict get $by_net [$net getName]] {
          if {[dict exists $group_of $other]} continue
          dict set group_of $other [llength $groups]
          lappend members $other
        }
      }
    }
    lappend groups $members
  }
  return $groups
}

proc shrink_hold_cells_fresh {cells margin} {
  set db [ord::get_db]
  set original [dict create]
  foreach inst $cells { dict set original $inst [$inst getMaster] }
  set groups [hold_cell_groups $cells]
  set depth [tcl::mathfunc::max 0 {*}[lmap group $groups { llength $group }]]

  set shrunk [list]
  for {set k 0} {$k < $depth} {incr k} {
    set open [list]
    foreach group $groups {
      if {$k < [llength $group]} { lappend open [lindex $group $k] }
    }
    foreach name $::hold_cell_ladder {
      set master [$db findMaster $name]
      set trial [list]
      foreach inst $open {
        if {[$master getWidth] < [[dict get $original $inst] getWidth]} {
          $inst swapMaster $master
          lappend trial $inst
        } elseif {[$inst getMaster] ne [dict get $original $inst]} {
          $inst swapMaster [dict get $original $inst]
        }
      }
      set open [list]
      foreach inst $trial slack [fresh_slacks $trial] {
        if {$slack >= $margin} { lappend shrunk $inst } else { lappend open $inst }
      }
      if {![llength $open]} break
    }
    foreach inst $open {
      if {[$inst getMaster] ne [dict get $original $inst]} { $inst swapMaster [dict get $original $inst] }
    }
  }

  # check with every swap made
  set undone 0
  while {[llength $shrunk]} {
    set kept [list]
    foreach inst $shrunk slack [fresh_slacks $shrunk] {
      if {$slack >= $margin} { lappend kept $inst; continue }
      $inst swapMaster [dict get $original $inst]
      incr undone
    }
    if {[llength $kept] == [llength $shrunk]} break
    set shrunk $kept
  }
  puts "hold cell shrink: [llength $cells] cells in [llength $groups] groups of up to $depth, [llength $shrunk] made smaller, $undone undone after the check"
  return [llength $shrunk]
}

proc hold_cells_added {before} {
  set added [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]] && [regexp {(^|/)hold[0-9]+$} [$inst getName]]} { lappend added $inst }
  }
  return $added
}

# The cells are made smaller once every class is repaired and every check
# is on again, since a cell of one class may also carry a path of another.
proc repair_hold_by_class {margins args} {
  set order [lsort -real -decreasing -stride 2 -index 1 $margins]
  foreach {class margin} $order { switch_checks $class off }
  set passes [list]
  foreach {class margin} $order {
    switch_checks $class on
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
    puts "hold repair of class $class at a margin of $margin ps"
    repair_timing -hold -hold_margin $margin -setup_margin 0 -verbose {*}$args
    lappend passes $class $margin [hold_cells_added $before]
  }
  foreach {class margin added} $passes {
    set area [hold_cell_area $added]
    set shrunk [shrink_hold_cells $added $margin]
    puts [format "hold cells of class %s: %d added, %.1f um2, %d made smaller, %.1f um2" $class [llength $added] $area $shrunk [hold_cell_area $added]]
  }
}

# The repair sizes its cells on estimated wires, so an endpoint that the
# extracted wires put below the margin can stay there. Each such endpoint
# gets a delay cell of its own in front of the pin, grown until the margin
# holds on the extracted wires.
proc mend_hold_endpoints {margin} {
  set db [ord::get_db]
  set mended [list]
  set pins [list]
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin - 0.001}] \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend pins [get_full_name $pin] }
  }

  # A path found above goes stale once a cell is inserted, so the pins are
  # taken by name first.
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set buffer [insert_buffer -buffer_cell [lindex $::hold_cell_ladder 0] -load_pins $pin -buffer_name hold -net_name hold_net]
    set inst [sta::sta_to_db_inst $buffer]
    set output [get_pins [get_full_name $buffer]/Y]
    foreach master $::hold_cell_ladder {
      $inst swapMaster [$db findMaster $master]
      if {[get_property $output slack_min] >= $margin} break
    }
    lappend mended $inst
  }
  return $mended
}
