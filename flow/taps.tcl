set input_db build/flow/2_3_pins.odb
source flow/setup.tcl

# Rows are cut 2 um around each macro. The lane channels leave rows of about
# 6 um, which still get a tap at each end.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 \
  -halo_width_y 2

set block [ord::get_db_block]
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} { incr taps }
}
set report [open $flow_dir/reports/2_4_taps.rpt w]
puts $report "taps   $taps"
puts $report "rows   [llength [$block getRows]]"
close $report

write_db $flow_dir/2_4_taps.odb
