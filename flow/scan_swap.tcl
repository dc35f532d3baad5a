set input_db build/flow/2_5_power.odb
source flow/setup.tcl
source flow/synchronizers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_flops $block]

# Each DFFHQN becomes the SDFH of the same drive and threshold. The two have
# different pins, so odb can't swap the master: the flop is made again under
# its own name and its nets are joined back. SDFH has only QN, like DFFHQN,
# so the chains invert. Scan inputs stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  if {[dict exists $synchronizers $inst]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

set report [open $flow_dir/reports/2_6_scan.rpt w]
puts $report "scan_flops       $swapped"
puts $report "plain_flops      [dict size $synchronizers]"
dict for {inst kind} $synchronizers {
  puts $report [format "  %-8s %s" $kind [$inst getName]]
}
close $report

write_db $flow_dir/2_6_scan.odb
