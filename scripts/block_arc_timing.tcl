set corner $::env(VIEW_CORNER)
source flow/corner_libraries.tcl
read_db $::env(VIEW_DATABASE)

# The block is timed as its model is written, from an ideal edge at each
# input, so the inputs get no driving cell. The SPEF comes after the
# constraints for the reason given in flow/view_timing.tcl.
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/stage_paths.tcl
read_sdc $func_sdc
read_spef $::env(VIEW_SPEF)

proc picoseconds {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# A setup arc of the model is the largest, over the registers the input
# reaches, of the data delay from the port less the capture clock latency
# plus the setup time, and a hold arc the largest latency less delay plus
# hold time. Every capture register of one clock has the same period and
# uncertainty here, so the path of least slack gives that largest value.
proc check_arcs {port edge side} {
  set found [dict create]
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} continue
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    set value [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
    set clock [get_name [$end target_clk]]
    if {![dict exists $found $clock] || $value > [dict get $found $clock]} {
      dict set found $clock $value
    }
  }
  return $found
}

# A clock-to-output arc is the latest arrival at the port after the rising
# clock edge, clock latency included.
proc output_arcs {port edge} {
  set found [dict create]
  foreach clock {clk pclk} {
    foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max -group_path_count 1 \
                   -endpoint_path_count 1] {
      dict set found $clock [expr {[$end data_arrival_time] - [[sta::find_clock $clock] time rise]}]
    }
  }
  return $found
}

# The clocks and scan_en carry no check. The resets' arcs mix recovery
# checks with set_max_delay bounds, which the path of least slack does not
# give, so they are left out.
proc time_arcs {} {
  set arcs [dict create]
  set inputs [get_ports -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_full_name $port }] {^(clk|pclk|scan_en|rst_n|presetn)$}]
  foreach name $inputs {
    foreach {kind side} {setup max hold min} {
      foreach edge {rise fall} {
        dict set arcs [list $kind $name $edge] [check_arcs [get_ports $name] $edge $side]
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach edge {rise fall} {
      dict set arcs [list output [get_full_name $port] $edge] [output_arcs $port $edge]
    }
  }
  return $arcs
}

# with and without derates
# write_timing_model sets the constraints' derates aside, so the model is
# compared with the block's timing without them, and the derated timing
# gives the margin that the top must add.
set derated [time_arcs]
unset_timing_derate
set underated [time_arcs]

set report [open $::env(BLOCK_ARCS) w]
puts $report "corner $corner"
dict for {key clocks} $underated {
  lassign $key kind name edge
  set load ""
  if {$kind eq "output"} {
    set port [get_ports $name]
    set load [format %.4f [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]]
  }
  if {![dict size $clocks]} {
    puts $report "$kind $name $edge none"
    continue
  }
  dict for {clock value} $clocks {
    set late none
    if {[dict exists $derated $key $clock]} {
      set late [picoseconds [dict get $derated $key $clock]]
    }
    puts $report [string trimright "$kind $name $edge $clock $late [picoseconds $value] $load"]
  }
}
close $report
puts "wrote [dict size $underated] arcs of the $corner corner to $::env(BLOCK_ARCS)"
