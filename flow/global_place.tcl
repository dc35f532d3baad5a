set input_db build/flow/2_6_scan.odb
source flow/setup.tcl
source flow/supplies.tcl

# The placer buffers on its own while it places, so the buffers of synthesis go.
remove_buffers
buffer_ports -inputs -outputs

# The rows hold about 49% cells after scan and taps. A density of 0.6
# leaves the channels' mouths room for the router.
global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
set report [open $flow_dir/reports/3_1_global_place.rpt w]
puts $report "worst_slack_ns   [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "total_slack_ns   [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
close $report

connect_supplies
write_db $flow_dir/3_1_global_place.odb
