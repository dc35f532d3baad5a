# Puts buffers named as the hold repair names them in front of flop data
# pins in a copy of a database, until hold buffers take 11% of the cell area, so that
# check_hold_buffers.tcl must fail.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / 1e6}]

set cell_area 0.0
set hold_area 0.0
set flops [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  if {[regexp {^SDFH} [$master getName]]} { lappend flops $inst }
}

set added 0
while {$hold_area < 0.11 * ($cell_area + $added * $buffer_area)} {
  set flop [lindex $flops [expr {$added % [llength $flops]}]]
  set data_pin [$flop findITerm D]
  set net [$data_pin getNet]
  $data_pin disconnect
  set hold [odb::dbInst_create $block $buffer hold[expr {900000 + $added}]]
  $hold setLocation {*}[$flop getLocation]
  $hold setPlacementStatus PLACED
  [$hold findITerm A] connect $net
  set net [odb::dbNet_create $block hold_net_$added]
  [$hold findITerm Y] connect $net
  $data_pin connect $net
  incr added
  set hold_area [expr {$hold_area + $buffer_area}]
}
global_connect
puts [format "added %d hold buffers, which brings hold buffers to %.1f um2" $added $hold_area]

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
