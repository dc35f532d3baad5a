if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "FAIL  input            set CHECK_DATABASE to an existing database"
  exit 1
}
set database $::env(CHECK_DATABASE)
read_db $database

# The share counts logic cells only. Taps, fill and decap have no function,
# and tie cells only hold a constant, so all of them are left out of both the
# SLVT count and the total.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set left_out [dict create physical 0 tie 0 macro 0]
set unparsed [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macro
  } elseif {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr left_out physical
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    dict incr left_out tie
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unparsed "[$inst getName] ($name)"
  }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set failures 0
if {[llength $unparsed]} {
  incr failures
  puts [format "FAIL  threshold        %d cells without a threshold suffix, first %s" [llength $unparsed] [lindex $unparsed 0]]
}
if {$cells == 0} {
  puts "FAIL  slvt-share       no logic cells in $database"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
set detail [format "%.2f%% SLVT of %d logic cells (LVT %d, RVT %d, SLVT %d, SRAM %d; left out %d tap, fill and decap, %d tie, %d macros)" \
  $share $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts SRAM] \
  [dict get $left_out physical] [dict get $left_out tie] [dict get $left_out macro]]
if {$share > 32.0} {
  incr failures
  puts "FAIL  slvt-share       $detail, limit 32%"
} else {
  puts "pass  slvt-share       $detail"
}
exit [expr {$failures ? 1 : 0}]
