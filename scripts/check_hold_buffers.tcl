if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "FAIL  input            set CHECK_DATABASE to an existing database"
  exit 1
}
set database $::env(CHECK_DATABASE)
read_db $database

# OpenROAD's hold repair names every buffer it inserts hold<N>, inside the
# hierarchy of the kept lane and engine modules too, and no other step of the
# flow uses that prefix. Cell area leaves out macros, taps, fill and decap, as
# the sign-off command's cell_area_um2 does.
set cell_area 0.0
set hold_area 0.0
set hold_buffers 0
set strays [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} { lappend strays "[$inst getName] ([$master getName])" }
  incr hold_buffers
  set hold_area [expr {$hold_area + $area}]
}

set failures 0
if {$cell_area == 0.0} {
  puts "FAIL  hold-area        no standard cells in $database"
  exit 1
}
if {[llength $strays]} {
  incr failures
  puts "FAIL  hold-names       [llength $strays] hold instances that are not buffers, first [lindex $strays 0]"
}
set share [expr {100.0 * $hold_area / $cell_area}]
set detail [format "%.2f%% of cell area: %d hold buffers of %.1f um2 in %.1f um2, limit 10%%" $share $hold_buffers $hold_area $cell_area]
if {$share >= 10.0} {
  incr failures
  puts "FAIL  hold-area        $detail"
} else {
  puts "pass  hold-area        $detail"
}

exit [expr {$failures ? 1 : 0}]
