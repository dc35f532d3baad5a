# Puts eight buffers between one clk flop and its clock net in a copy of a
# database with a clock tree, so that check_clock_tree.tcl must report the
# skew and the insertion delay.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [regexp {u_ingress} [$inst getName]]} { set flop $inst; break }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set delay [odb::dbInst_create $block $buffer clock_delay_$stage]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
puts "delayed the clock of [$flop getName] by eight buffers"

file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_db $::env(FAULT_OUTPUT)
