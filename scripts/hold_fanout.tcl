read_db [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : "build/flow_1_2/6_final.odb"}]
set block [ord::get_db_block]

proc is_hold_cell {inst} { return [regexp {hold[0-9]+$} [$inst getName]] }
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# chain heads by the net that feeds them
set heads [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_hold_cell [$driver getInst]]} continue
  dict lappend heads [$net getName] $inst
}
puts "hold cells        $cells, chain heads [dict size $heads]"

# One cell ahead of the fan-out could serve every head of a net whose loads
# are all heads. The saving is bounded by the heads' area less the largest.
set shared_nets 0
set shared_heads 0
set bound 0.0
foreach {name list} $heads {
  if {[llength $list] < 2} continue
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads != [llength $list]} continue
  set areas [lsort -real [lmap inst $list { cell_area $inst }]]
  incr shared_nets
  incr shared_heads [llength $list]
  set bound [expr {$bound + [tcl::mathop::+ {*}$areas] - [lindex $areas end]}]
}
puts "shared fan-outs   $shared_nets nets, $shared_heads heads, at most [format %.1f $bound] um2 to save"

# what the chains of each such net end on
proc chain_end {inst} {
  while 1 {
    set next ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set next $iterm }
    }
    if {$next eq "" || ![is_hold_cell [$next getInst]]} { return $next }
    set inst [$next getInst]
  }
}
set kinds [dict create]
foreach {name list} $heads {
  if {[llength $list] < 2} continue
  set ends [lmap inst $list {
    set end [chain_end $inst]
    expr {$end eq "" ? "none" : "[regsub {_ASAP7_75t_.*} [[[$end getInst] getMaster] getName] {}]/[[$end getMTerm] getName]"}
  }]
  dict incr kinds [join [lsort $ends] " and "]
}
foreach {kind count} $kinds { puts [format "  %4d nets  %s" $count $kind] }
