if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "FAIL  input            set CHECK_DATABASE to an existing database"
  exit 1
}
set database $::env(CHECK_DATABASE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# slow corner views, as the clock tree check reads them
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
  puts "FAIL  input            the libraries' time unit is not 1 ps"
  exit 1
}

read_db $database
set ::clock_tree_built 1
source flow/stage_paths.tcl
read_sdc $func_sdc

# The clock tree check takes the constraints' derates off, and so does this
# trace, unless TRACE_DERATES is keep.
set derates "removed"
if {!([info exists ::env(TRACE_DERATES)] && $::env(TRACE_DERATES) eq "keep")} {
  unset_timing_derate
} else {
  set derates "kept from the constraints"
}

# parasitics
# A database is read with the SPEF given in CHECK_SPEF. Without one it is
# read on the placement estimate with clock wires on M5, as the tree stage
# read it, even when it is routed, so that a routed database can be set
# beside the tree stage on the same estimate. The clock tree check would
# extract a routed database instead.
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

set report stdout
if {[info exists ::env(TRACE_REPORT)]} {
  file mkdir [file dirname $::env(TRACE_REPORT)]
  set report [open $::env(TRACE_REPORT) w]
}

# clk flop sinks and their arrivals
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
  dict set sinks [get_full_name $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
if {![dict size $sinks]} {
  puts "FAIL  sinks            no clk flop has a clock arrival"
  exit 1
}
set rows [lmap {name arrivals} $sinks { list $name {*}$arrivals }]
set by_early [lmap row [lsort -real -index 1 $rows] { lindex $row 0 }]
set by_late [lmap row [lsort -real -decreasing -index 2 $rows] { lindex $row 0 }]
set earliest [lindex $by_early 0]
set latest [lindex $by_late 0]
set early_value [lindex [dict get $sinks $earliest] 0]
set late_value [lindex [dict get $sinks $latest] 1]

puts $report "database      $database"
puts $report "parasitics    $parasitics"
puts $report "corner        SS, derates $derates"
puts $report [format "flops         %d clk flop clock pins, earliest %.1f ps (min rise) at %s, latest %.1f ps (max rise) at %s, spread %.1f ps" \
  [dict size $sinks] $early_value $earliest $late_value $latest [expr {$late_value - $early_value}]]
puts $report ""

# clock path of one sink, root first
# Each step goes from a net to its driver and on through the driver's clock
# input, CLK for a clock gate and the only input for a buffer, until the net
# of the clk port.
proc clock_hops {iterm} {
  set hops [list]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    lappend hops [list $net $driver $iterm]
    if {[llength [$net getBTerms]] || $driver eq "NULL"} break
    set inst [$driver getInst]
    set inputs [lmap candidate [$inst getITerms] { expr {[$candidate isInputSignal] ? $candidate : [continue]} }]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      break
    }
    set net [$iterm getNet]
  }
  return [lreverse $hops]
}

proc plain {name} { return [string map {\\ ""} $name] }

proc iterm_name {iterm} {
  return [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return "-" }
  set arrival [get_property $pin arrival_min_rise]
  return [expr {[string is double -strict $arrival] ? [format %.1f $arrival] : "-"}]
}

# Routed nets give their wire's length, others the half perimeter of their
# pins' box, marked with an h. dbWire's own getLength reaches Tcl as a bare
# pointer, so the wire's path points are summed here.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$last ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { return [format %.1f [expr {[routed_length $wire] / double([[$net getBlock] getDbUnitsPerMicron])}]] }
  set xs [list]
  set ys [list]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  if {[llength $xs] < 2} { return "0.0h" }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [format %.1fh [ord::dbu_to_microns $span]]
}

proc wire_capacitance {net} {
  set sta_net [get_nets -quiet [plain [$net getName]]]
  if {$sta_net eq ""} { return "-" }
  return [format %.2f [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }
  return $loads
}

set hop_format "  %-40s %-22s %7s %7s  %-44s %6s %8s %7s"
proc report_sink {report label name} {
  global sinks hop_format
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report "$label $name is not in this database\n"
    return
  }
  set arrivals [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]}]
  puts $report [format "%s %s  min rise %.1f  max rise %.1f ps" $label $name {*}$arrivals]
  puts $report [format $hop_format driver cell out_min in_min net fanout wire_um wire_fF]
  foreach hop [clock_hops [sta::sta_to_db_pin $pin]] {
    lassign $hop net driver load
    if {$driver eq "NULL"} {
      set driver_name [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
      set cell port
      set out "-"
    } else {
      set driver_name [iterm_name $driver]
      set cell [regsub {_ASAP7_75t_} [[[$driver getInst] getMaster] getName] _]
      set out [pin_arrival $driver_name]
    }
    puts $report [format $hop_format $driver_name $cell $out [pin_arrival [iterm_name $load]] [plain [$net getName]] \
      [fanout $net] [wire_length $net] [wire_capacitance $net]]
  }
  puts $report ""
}

# The arrivals are those of the rising clock edge at each pin, earliest
# path, in ps. out_min is taken at the driver's output and in_min at the
# input on the way to the sink, so their difference is the net's delay.
set followed [expr {[info exists ::env(TRACE_SINKS)] ? $::env(TRACE_SINKS) : ""}]
foreach name $followed {
  report_sink $report followed $name
}
foreach name [lrange $by_early 0 4] {
  report_sink $report early $name
}
foreach name [lrange $by_late 0 4] {
  report_sink $report late $name
}

if {$report ne "stdout"} { close $report }
