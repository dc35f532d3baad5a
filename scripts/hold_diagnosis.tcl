set flow [expr {[info exists ::env(DIAGNOSIS_FLOW)] ? $::env(DIAGNOSIS_FLOW) : "build/flow"}]
if {![info exists ::env(DIAGNOSIS_OUT)] || $::env(DIAGNOSIS_OUT) eq ""} {
  puts "FAIL  input            set DIAGNOSIS_OUT to the output folder"
  exit 1
}
set out $::env(DIAGNOSIS_OUT)
foreach file [list $flow/4_1_cts.odb $flow/5_1_global_route.odb $flow/6_final.odb $flow/6_final.spef] {
  if {![file isfile $file]} {
    puts "FAIL  input            $file does not exist"
    exit 1
  }
}
file mkdir $out
set started [clock seconds]

proc is_hold_buffer {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# The worst hold path at a corner of each requested pin: to it for a timing
# endpoint, through it for a gate input. Requests are {to|through name}
# pairs with the database's pin names. Each path is read by the reader proc
# at once, since the next search frees the path ends of the one before.
proc worst_hold_paths {requests corner reader} {
  set ends [dict create]
  set through [list]
  foreach {mode name} $requests {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    if {$mode eq "to"} {
      dict set ends $pin $name
    } else {
      lappend through $name $pin
    }
  }
  set found [dict create]
  set searches [list]
  if {[dict size $ends]} {
    lappend searches [list -to [dict keys $ends] -group_path_count 1000000] ""
  }
  foreach {name pin} $through {
    lappend searches [list -through $pin -group_path_count 1] $name
  }
  foreach {options through_name} $searches {
    foreach path [find_timing_paths -path_delay min -corner $corner -endpoint_path_count 1 {*}$options] {
      if {$through_name ne ""} {
        set name $through_name
      } elseif {[dict exists $ends [$path pin]]} {
        set name [dict get $ends [$path pin]]
      } else {
        continue
      }
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $found $name] || $slack < [dict get $found $name slack]} {
        dict set found $name [dict merge [$reader $path] [dict create slack $slack]]
      }
    }
  }
  return $found
}

proc slack_only {path} {
  return {}
}

# Stages run by make may name their folder and input in FLOW_DIR and
# STAGE_INPUT. They are cleared, so that the database named here is read.
proc load_database {path} {
  global input_db
  unset -nocomplain ::env(FLOW_DIR) ::env(STAGE_INPUT)
  set input_db $path
  set ::clock_tree_built 1
  if {[catch {uplevel #0 source flow/corners.tcl} message]} {
    puts "FAIL  input            $path could not be read: $message"
    exit 1
  }
}

# global-route session
# The script runs itself on 5_1_global_route.odb with the global-route
# estimates, as that stage timed its hold repair, and writes the slack of
# each pin that the final session asks for.
if {[info exists ::env(DIAGNOSIS_PART)] && $::env(DIAGNOSIS_PART) eq "global_route"} {
  load_database $flow/5_1_global_route.odb
  estimate_parasitics -global_routing
  read_sdc constraints/peace_lpe_func.sdc

  set stream [open $out/global_route_requests.txt r]
  set requests [read $stream]
  close $stream
  set paths [worst_hold_paths $requests fast slack_only]
  set stream [open $out/global_route_slacks.tsv w]
  puts $stream "# written by scripts/hold_diagnosis.tcl from $input_db with global-route parasitics"
  puts $stream "pin\tslack_ps"
  dict for {name record} $paths {
    puts $stream [format "%s\t%.3f" $name [dict get $record slack]]
  }
  close $stream
  puts "global-route slacks [dict size $paths] of [expr {[llength $requests] / 2}] pins"
  exit 0
}

# stage of each hold buffer
proc hold_names {path} {
  if {[catch {odb::read_db [odb::dbDatabase_create] $path} db] || [$db getChip] eq "NULL"} {
    puts "FAIL  input            $path could not be read"
    exit 1
  }
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[is_hold_buffer [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  odb::dbDatabase_destroy $db
  return $names
}
set clock_tree_names [hold_names $flow/4_1_cts.odb]
set global_route_names [hold_names $flow/5_1_global_route.odb]

# final database on extracted parasitics
load_database $flow/6_final.odb
foreach corner {slow fast} {
  if {[catch {read_spef -corner $corner $flow/6_final.spef} message]} {
    puts "FAIL  input            $flow/6_final.spef could not be read: $message"
    exit 1
  }
}
read_sdc constraints/peace_lpe_func.sdc
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [master_of $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Clock cells are the tree's buffers and anything else that drives a clock
# net. A hold buffer never feeds one, but the walk must not run into the tree.
proc is_clock_cell {inst} {
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}

# the clock-gate output or clock port behind a clock pin, through the tree's
# buffers and inverters
proc clock_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "open" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "free [$bterm getName]" }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return "open" }
    set inst [$driver getInst]
    if {[regexp {^ICG} [master_of $inst]]} { return "gate [$inst getName]" }
    if {![is_repeater $inst]} { return "cell [$inst getName]" }
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} { set iterm $candidate; break }
    }
  }
}

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [master_of $inst]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    return [expr {$pin in {D SI} ? $pin : "flop $pin"}]
  }
  if {[[$inst getMaster] isBlock]} {
    return "$master [regsub {\[.*$} $pin {}]"
  }
  return gate
}

# hold buffers and the endpoints they serve
# Each buffer's output is followed through hold buffers and plain buffers
# and inverters to the first pin that is none of these.
set buffers [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_buffer $name]} continue
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $clock_tree_names $name]} {
    set stage clock_tree
  } elseif {[dict exists $global_route_names $name]} {
    set stage global_route
  } else {
    set stage eco
  }
  set served [dict create]
  set nets [list [output_net $inst]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set served [$bterm getName] 1
        dict set endpoints [$bterm getName] kind port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_repeater $load] && ![is_clock_cell $load]} {
        lappend nets [output_net $load]
        continue
      }
      dict set served [$iterm getName] 1
      dict set endpoints [$iterm getName] kind [endpoint_kind $iterm]
    }
  }
  dict set buffers $name [dict create master [$master getName] area $area stage $stage endpoints [dict keys $served]]
}
if {![dict size $buffers]} {
  puts "FAIL  hold-buffers     no hold buffers in $flow/6_final.odb"
  exit 1
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ fast \S+ \S+ [v^] \(clock prop\)} [$path tag]]} continue
    if {$arrival eq "" || [$path arrival] < $arrival} { set arrival [$path arrival] }
  }
  $paths finish
  return $arrival
}

# Figures in ps. The launch is the clock arrival at the launching register,
# or the data arrival at an input port, whose delay counts from a reference
# register's clock pin. The data delay runs from there to the endpoint
# without the delay of the hold buffers on the way. The skew is the capture
# minus the launch arrival as timed, and the common-path pessimism credit is
# given apart. OpenSTA shows that credit only in its reports, so it is solved
# from the required time and the path end's clock skew, which also give back
# the clock uncertainty as a check of the arithmetic. The clock skew of a
# path from an input port counts the launch from the clock edge.
proc path_record {path} {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] pin]
  set hold_delay 0.0
  set logic 0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [sta::Pin_is_driver $pin] && $pin ne $start} {
      set instance [sta::Pin_instance $pin]
      if {[is_hold_buffer [get_full_name $instance]]} {
        set hold_delay [expr {$hold_delay + $arrival - $previous}]
      } elseif {![regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
        set logic 1
      }
    }
    set previous $arrival
  }
  set record [dict create hold_delay $hold_delay logic $logic launch [get_full_name $start] \
    library_hold [expr {[$path is_check] ? [$path margin] * 1e12 : ""}] path_end [get_full_name [$path pin]]]

  set capture_path [$path target_clk_path]
  if {![$path is_check] || $capture_path eq "NULL"} { return $record }
  if {[sta::Pin_is_top_level_port $start]} {
    set launch_arrival [get_property [lindex $points 0] arrival]
    set source_arrival 0.0
    dict set record launch_branch "port [get_full_name $start]"
  } else {
    set pins [[$path path] pins]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    set launch_arrival [expr {[clock_arrival $launch_pin] * 1e12}]
    set source_arrival $launch_arrival
    dict set record launch_branch [clock_branch [sta::sta_to_db_pin $launch_pin]]
  }
  set capture_arrival [expr {[$capture_path arrival] * 1e12}]
  dict set record capture_branch [clock_branch [sta::sta_to_db_pin [$capture_path pin]]]
  dict set record skew [expr {$capture_arrival - $launch_arrival}]
  dict set record data [expr {[$path data_arrival_time] * 1e12 - $launch_arrival - $hold_delay}]
  set minus [expr {[$path data_required_time] * 1e12 - $capture_arrival - [$path margin] * 1e12}]
  set plus [expr {$source_arrival - $capture_arrival - [$path clk_skew] * 1e12}]
  dict set record crpr [expr {($plus - $minus) / 2}]
  dict set record uncertainty [expr {($plus + $minus) / 2}]
  return $record
}

# worst hold path at FF of each endpoint
set requests [list]
dict for {name endpoint} $endpoints {
  lappend requests [expr {[dict get $endpoint kind] eq "gate" ? "through" : "to"}] $name
}
set final_paths [worst_hold_paths $requests fast path_record]
set slow_paths [worst_hold_paths $requests slow slack_only]

set kind_classes {D D SI {scan SI} port {output port} gate {gate input}}
dict for {name endpoint} $endpoints {
  set kind [dict get $endpoint kind]
  set class [expr {[dict exists $kind_classes $kind] ? [dict get $kind_classes $kind] : $kind}]
  if {![dict exists $final_paths $name]} {
    dict set endpoints $name class "$class untimed"
    continue
  }
  set endpoint [dict merge $endpoint [dict get $final_paths $name]]
  if {[dict exists $slow_paths $name]} { dict set endpoint slow_slack [dict get $slow_paths $name slack] }
  dict set endpoint bare_slack [expr {[dict get $endpoint slack] - [dict get $endpoint hold_delay]}]
  if {$kind eq "D"} {
    if {![dict exists $endpoint launch_branch]} {
      set class "D without check"
    } elseif {[string match "port *" [dict get $endpoint launch_branch]]} {
      set class "D from input port"
    } else {
      set branch [expr {[dict get $endpoint launch_branch] eq [dict get $endpoint capture_branch] ? "same" : "other"}]
      set class "D $branch branch [expr {[dict get $endpoint logic] ? "logic" : "direct"}]"
    }
  }
  dict set endpoint class $class
  dict set endpoints $name $endpoint
}

# buffer classes
set served_by [dict create]
dict for {name buffer} $buffers {
  set classes [lsort -unique [lmap endpoint [dict get $buffer endpoints] { dict get $endpoints $endpoint class }]]
  dict set buffers $name makeup [join $classes " + "]
  dict set buffers $name class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  foreach endpoint [dict get $buffer endpoints] { dict lappend served_by $endpoint $name }
}

# slack of the same endpoints at global route
set stream [open $out/global_route_requests.txt w]
puts $stream $requests
close $stream
file delete $out/global_route_slacks.tsv
set ::env(DIAGNOSIS_PART) global_route
set ::env(DIAGNOSIS_FLOW) $flow
if {[catch {exec openroad -threads 4 -exit -no_init [info script] > $out/global_route.log 2>@1} message]} {
  puts "FAIL  global-route     the global-route session failed, see $out/global_route.log: $message"
  exit 1
}
unset ::env(DIAGNOSIS_PART)
if {![file exists $out/global_route_slacks.tsv]} {
  puts "FAIL  global-route     no slacks written, see $out/global_route.log"
  exit 1
}
set stream [open $out/global_route_slacks.tsv r]
set global_route_slacks [dict create]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "pin\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    puts "FAIL  global-route     unparsed line in global_route_slacks.tsv: $line"
    exit 1
  }
  dict set global_route_slacks {*}$fields
}
close $stream
dict for {name endpoint} $endpoints {
  if {[dict exists $endpoint slack] && [dict exists $global_route_slacks $name]} {
    dict set endpoints $name global_route_slack [dict get $global_route_slacks $name]
    dict set endpoints $name loss [expr {[dict get $global_route_slacks $name] - [dict get $endpoint slack]}]
  }
}

# class table
proc percentile {values fraction} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  set position [expr {$fraction * ($count - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, $count - 1)}]
  return [expr {[lindex $values $low] + ($position - $low) * ([lindex $values $high] - [lindex $values $low])}]
}

proc figure {value} {
  if {$value eq ""} { return "-" }
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

proc row_fields {row columns} {
  set fields [list]
  foreach column $columns {
    set value [dict get $row $column]
    if {$column eq "area"} {
      lappend fields [format %.1f $value]
    } elseif {[regexp {_(p10|median|p90|p1|worst)$} $column]} {
      lappend fields [figure $value]
    } else {
      lappend fields [expr {$value eq "" ? "-" : $value}]
    }
  }
  return $fields
}

set order [list]
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  foreach group {wdata_in wmask_in waddr_in wen_in raddr_in ren_in} { lappend order "$macro $group" }
}
lappend order "scan SI" "D same branch direct" "D same branch logic" "D other branch direct" "D other branch logic" \
  "D from input port" "D without check" "output port" "gate input"
set present [lsort -unique [concat [lmap {name endpoint} $endpoints { dict get $endpoint class }] \
                                   [lmap {name buffer} $buffers { dict get $buffer class }]]]
foreach class $present {
  if {$class ni $order && $class ne "mixed"} { lappend order $class }
}
lappend order mixed total

# The loss's 1st percentile is the loss that 1% of the class's endpoints
# exceed, as the hold margin record counts it. The near loss is that of the
# endpoints within 40 ps of a miss at global route, where a margin acts.
set statistics {
  skew_p10 skew 0.1  skew_median skew 0.5  skew_p90 skew 0.9  crpr_median crpr 0.5
  data_p10 data 0.1  data_median data 0.5  data_p90 data 0.9  hold_buffer_median hold_delay 0.5
  library_hold_median library_hold 0.5  slack_median slack 0.5  slack_worst slack 0.0
  slow_slack_median slow_slack 0.5  slow_slack_worst slow_slack 0.0
  bare_slack_p10 bare_slack 0.1  bare_slack_median bare_slack 0.5
  loss_median loss 0.5  loss_p1 loss 0.99  loss_worst loss 1.0
  near_loss_median near_loss 0.5  near_loss_p1 near_loss 0.99  near_loss_worst near_loss 1.0
}
set rows [list]
foreach class $order {
  if {$class eq "total"} {
    set members [dict keys $endpoints]
    set owned [dict keys $buffers]
  } elseif {$class eq "mixed"} {
    set owned [lmap {name buffer} $buffers { expr {[dict get $buffer class] eq "mixed" ? $name : [continue]} }]
    set members [lsort -unique [concat {*}[lmap name $owned { dict get $buffers $name endpoints }]]]
  } else {
    set owned [lmap {name buffer} $buffers { expr {[dict get $buffer class] eq $class ? $name : [continue]} }]
    set members [lmap {name endpoint} $endpoints { expr {[dict get $endpoint class] eq $class ? $name : [continue]} }]
  }
  if {![llength $owned] && ![llength $members]} continue
  set row [dict create class $class endpoints [llength $members] untimed 0 buffers [llength $owned] area 0.0 \
    clock_tree 0 global_route 0 eco 0 makeup ""]
  set makeups [dict create]
  foreach name $owned {
    dict set row area [expr {[dict get $row area] + [dict get $buffers $name area]}]
    dict incr row [dict get $buffers $name stage]
    if {$class eq "mixed"} { dict incr makeups [dict get $buffers $name makeup] }
  }
  dict set row makeup [join [lmap {text count} [lsort -stride 2 -index 1 -integer -decreasing $makeups] { format "%s (%d)" $text $count }] "; "]
  set values [dict create skew {} crpr {} data {} hold_delay {} library_hold {} slack {} slow_slack {} bare_slack {} loss {} \
    near_loss {}]
  foreach name $members {
    set endpoint [dict get $endpoints $name]
    if {![dict exists $endpoint slack]} { dict incr row untimed; continue }
    foreach key [dict keys $values] {
      if {[dict exists $endpoint $key] && [dict get $endpoint $key] ne ""} { dict lappend values $key [dict get $endpoint $key] }
    }
    if {[dict exists $endpoint loss] && [dict get $endpoint global_route_slack] < 40.0} {
      dict lappend values near_loss [dict get $endpoint loss]
    }
  }
  foreach {column key fraction} $statistics {
    dict set row $column [percentile [dict get $values $key] $fraction]
  }
  dict set row loss_endpoints [llength [dict get $values loss]]
  dict set row near_endpoints [llength [dict get $values near_loss]]
  dict set row bare_met [llength [lmap value [dict get $values bare_slack] { expr {$value >= 0.0 ? $value : [continue]} }]]
  lappend rows $row
}

# outputs
set header "# written by scripts/hold_diagnosis.tcl from $flow"

set stream [open $out/hold_diagnosis.tsv w]
puts $stream $header
puts $stream [join {name master area_um2 stage class makeup endpoints} "\t"]
dict for {name buffer} $buffers {
  set served [lmap endpoint [dict get $buffer endpoints] { string map {\\ {}} $endpoint }]
  puts $stream [join [list [string map {\\ {}} $name] [dict get $buffer master] [format %.4f [dict get $buffer area]] \
    [dict get $buffer stage] [dict get $buffer class] [dict get $buffer makeup] [join $served " "]] "\t"]
}
close $stream

set stream [open $out/hold_endpoints.tsv w]
puts $stream $header
puts $stream [join {endpoint kind class buffers launch launch_branch capture_branch logic skew_ps crpr_ps data_ps hold_buffer_ps
                    library_hold_ps slack_final_ps slack_global_route_ps loss_ps slack_slow_ps bare_slack_ps worst_path_end} "\t"]
dict for {name endpoint} $endpoints {
  set fields [list [string map {\\ {}} $name] [dict get $endpoint kind] [dict get $endpoint class] [llength [dict get $served_by $name]]]
  foreach key {launch launch_branch capture_branch logic} {
    lappend fields [expr {[dict exists $endpoint $key] ? [string map {\\ {}} [dict get $endpoint $key]] : "-"}]
  }
  foreach key {skew crpr data hold_delay library_hold slack global_route_slack loss slow_slack bare_slack} {
    lappend fields [expr {[dict exists $endpoint $key] ? [figure [dict get $endpoint $key]] : "-"}]
  }
  lappend fields [expr {[dict exists $endpoint path_end] ? [dict get $endpoint path_end] : "-"}]
  puts $stream [join $fields "\t"]
}
close $stream

set columns [concat {class endpoints untimed buffers area clock_tree global_route eco} \
               [lmap {column key fraction} $statistics { set column }] {bare_met loss_endpoints near_endpoints makeup}]
set stream [open $out/hold_classes.tsv w]
puts $stream $header
puts $stream [join [lmap column $columns { expr {$column eq "area" ? "area_um2" : [regsub {^(.*_(p10|median|p90|p1|worst))$} $column {\1_ps}]} }] "\t"]
foreach row $rows {
  puts $stream [join [row_fields $row $columns] "\t"]
}
close $stream

# summary
set masters [dict create]
set stage_counts [dict create clock_tree 0 global_route 0 eco 0]
set hold_area 0.0
dict for {name buffer} $buffers {
  dict incr masters [dict get $buffer master]
  dict incr stage_counts [dict get $buffer stage]
  set hold_area [expr {$hold_area + [dict get $buffer area]}]
}
set scan [dict create timed 0 port 0 other 0 logic 0]
set gate_ends [dict create]
set uncertainties [list]
dict for {name endpoint} $endpoints {
  if {[dict exists $endpoint uncertainty]} { lappend uncertainties [dict get $endpoint uncertainty] }
  if {[dict get $endpoint class] eq "gate input" && [dict exists $endpoint path_end]} {
    set end [dict get $endpoint path_end]
    dict incr gate_ends [expr {[regexp {/(D|SI)$} $end -> pin] ? $pin : [regsub {\[[0-9]+\]$} [lindex [split $end /] end] {}]}]
  }
  if {[dict get $endpoint class] ne "scan SI" || ![dict exists $endpoint launch_branch]} continue
  dict incr scan timed
  if {[string match "port *" [dict get $endpoint launch_branch]]} {
    dict incr scan port
  } elseif {[dict get $endpoint launch_branch] ne [dict get $endpoint capture_branch]} {
    dict incr scan other
  }
  if {[dict get $endpoint logic]} { dict incr scan logic }
}
set untimed [llength [lmap {name endpoint} $endpoints { expr {[dict exists $endpoint slack] ? [continue] : $name} }]]
set missing [llength [lmap {name endpoint} $endpoints { expr {[dict exists $endpoint slack] && ![dict exists $endpoint loss] ? $name : [continue]} }]]
set elapsed [expr {[clock seconds] - $started}]

set stream [open $out/hold_summary.txt w]
puts $stream $header
puts $stream "Hold buffers of $flow/6_final.odb by the endpoints that they serve, timed at FF on $flow/6_final.spef."
puts $stream ""
puts $stream [format "hold buffers      %d, %.1f um2" [dict size $buffers] $hold_area]
puts $stream "masters           [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { format "%s %d" $master $count }] {, }]"
puts $stream "stages            clock tree [dict get $stage_counts clock_tree], global route [dict get $stage_counts global_route], ECO [dict get $stage_counts eco]"
puts $stream "endpoints         [dict size $endpoints], of which $untimed without a hold path at FF and $missing without one at global route"
puts $stream "scan SI           [dict get $scan timed] timed, [dict get $scan port] fed from a scan input port,\
  [dict get $scan other] from a flop of another clock branch, [dict get $scan logic] through logic"
puts $stream "gate inputs       worst paths end at [join [lmap {pin count} [lsort -stride 2 -index 1 -integer -decreasing $gate_ends] { format "%s %d" $pin $count }] {, }]"
if {[llength $uncertainties]} {
  puts $stream [format "uncertainty       %.2f to %.2f ps solved back from the paths" \
    [tcl::mathfunc::min {*}$uncertainties] [tcl::mathfunc::max {*}$uncertainties]]
}
puts $stream "run time          $elapsed s"
puts $stream ""
puts $stream "Skew is the capture minus the launch arrival as timed and crpr the credit taken off it, data the"
puts $stream "path's delay from the launch without the hold buffers, hold the library hold time, loss the hold"
puts $stream "slack at global route minus that on the extracted database, at the median, at the 1st percentile"
puts $stream "(the loss that 1% of the endpoints exceed) and at worst, ss50 the median hold slack at SS, and bare"
puts $stream "the FF slack less the hold buffers' delay, with met the endpoints whose bare slack is not negative."
puts $stream "near counts the endpoints within 40 ps of a miss at global route, and nloss1 and nloss0 give their"
puts $stream "loss. All in ps. A mixed buffer's endpoints are counted in their own classes too."
puts $stream ""
set format "%-28s %5s %5s %6s %5s %5s %4s %6s %6s %6s %5s %6s %6s %6s %5s %6s %6s %6s %6s %6s %5s %6s %6s %6s %5s %6s %6s"
set shown {class endpoints buffers area clock_tree global_route eco skew_p10 skew_median skew_p90 crpr_median
           data_p10 data_median data_p90 library_hold_median slack_median slack_worst slow_slack_median
           bare_slack_p10 bare_slack_median bare_met loss_median loss_p1 loss_worst near_endpoints near_loss_p1 near_loss_worst}
puts $stream [format $format class ends bufs um2 ctree groute eco skew10 skew50 skew90 crpr data10 data50 data90 hold \
  slack50 slack0 ss50 bare10 bare50 met loss50 loss1 loss0 near nloss1 nloss0]
foreach row $rows {
  puts $stream [format $format {*}[row_fields $row $shown]]
}
puts $stream ""
foreach row $rows {
  if {[dict get $row class] eq "mixed"} { puts $stream "mixed make-up     [dict get $row makeup]" }
}
close $stream

set stream [open $out/hold_summary.txt r]
puts [read $stream]
close $stream
set detail [format "%d hold buffers, %d endpoints in %d classes, %d s" \
  [dict size $buffers] [dict size $endpoints] [expr {[llength $rows] - 1}] $elapsed]
if {$untimed || $missing} {
  puts "FAIL  hold-diagnosis   $detail, $untimed endpoints without a hold path at FF and $missing without one at global route"
  exit 1
}
puts "pass  hold-diagnosis   $detail"
