# Turns RVT cells of a copy of a database into their SLVT twins until SLVT
# is 33% of the logic cells, so that check_vt_mix.tcl must fail.
read_db $::env(FAULT_INPUT)
set db [ord::get_db]
set logic_cells 0
set slvt_cells 0
set rvt_cells [list]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
  if {[string match *_ASAP7_75t_R [$master getName]]} { lappend rvt_cells $inst }
}

foreach inst $rvt_cells {
  if {$slvt_cells > 0.33 * $logic_cells} break
  set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr slvt_cells }
}
puts [format "SLVT now %d of %d logic cells" $slvt_cells $logic_cells]

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
