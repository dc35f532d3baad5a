if {![info exists timing_mode] || $timing_mode ni {func shift}} {
  error "peace_lpe_common.sdc: set timing_mode to func or shift before sourcing it"
}
if {![info exists clk_func_period] || ![string is double -strict $clk_func_period]} {
  error "peace_lpe_common.sdc: set clk_func_period to the functional clk period in ps before sourcing it"
}

# clocks
if {$timing_mode eq "shift"} {
  set clk_period 10000
  set pclk_period 10000
} else {
  set clk_period $clk_func_period
  set pclk_period 5000
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en selects the mode, so each mode holds it by case analysis. The
# implementation flow sets scan_enable_free before reading this file, so that
# the shift paths into the scan inputs get their hold repair beside the
# functional paths.
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
  set_case_analysis [expr {$timing_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# port drive and load
# The block's timing models are written without the driving cell, which
# write_timing_model would otherwise count into every arc from an input.
if {!([info exists ::timing_model_view] && $::timing_model_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so their own delays
# carry 10% at every corner.
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port delays count from the mean clock arrival at the registers once the
# tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# clk interface
set carrier_ports [get_ports {cr_valid cr_power[*] cr_phase[*]}]
set clk_inputs [concat $carrier_ports [get_ports frame_mark]]
if {$timing_mode eq "func"} {
  set_input_delay {*}$clk_outside -max 400 $carrier_ports
  set_input_delay {*}$clk_outside -max 550 [get_ports frame_mark]
  set_output_delay {*}$clk_outside -max 500 [get_ports irq]
} else {
  set_input_delay {*}$clk_outside -max 4000 $clk_inputs
  set_output_delay {*}$clk_outside -max 4000 [get_ports irq]
}
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -min 0 [get_ports irq]

# Scan ports take 40% of their chain's clock period in either mode, which is
# the specification's 4.0 ns in the shift mode. The pclk flops form chain 8,
# whose pins lie nearest them in the frozen floorplan, and the clk flops the
# other fifteen. The scan-stitch stage reads the index from this line.
set pclk_scan_chains {8}
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $pclk_scan_chains} {
    lappend pclk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend pclk_scan_out [get_ports "scan_out\[$chain\]"]
  } else {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
# The clk chains keep release 1.2's 400 ps in the functional mode at every
# grade, so that the top's scan budgets do not change with the period.
set clk_scan_budget [expr {$timing_mode eq "shift" ? 0.4 * $clk_period : 400}]
set pclk_scan_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max $clk_scan_budget $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

# pclk interface
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set apb_budget [expr {$timing_mode eq "func" ? 2500 : 4000}]
set_input_delay {*}$pclk_outside -max $apb_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max $apb_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
set_input_delay {*}$pclk_outside -max $pclk_scan_budget $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max $pclk_scan_budget $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_out

# resets
# rst_n and presetn are asynchronous and each is released through a reset
# synchronizer, so their paths are bounded by one functional clk period
# instead of timed to a clock.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation exists for an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n presetn}]

# A reset synchronizer clears its output as soon as its pin falls, and the
# pclk one also gates pready, pslverr and prdata, so a falling presetn reaches
# those ports without a clock edge. OpenSTA times no clear arc unless told to,
# and would leave these assertion paths without any bound.
set sta_preset_clear_arcs_enabled 1

# The APB ports' output delay belongs to pclk transfers, and OpenSTA subtracts
# it from any bound that ends at the ports, which leaves the falling presetn a
# required time of -1.5 ns. That path is bounded at the pins that drive the
# ports instead. -probe keeps the pclk paths through those pins, and write_sdc
# drops it, so these files and never a written copy are the constraints.
set apb_output_drivers [get_pins -of_objects [get_nets {prdata[*] pready pslverr}] -filter "direction == output"]
set_max_delay $clk_func_period -ignore_clock_latency -probe -fall_from [get_ports presetn] -to $apb_output_drivers
# the ports themselves take no setup check from the falling presetn
set_false_path -setup -fall_from [get_ports presetn] -to $apb_outputs

# crossings between clk and pclk
# clk and pclk are asynchronous, and every crossing is a two-flop synchronizer
# or data held stable under a synchronized handshake, so only its delay is
# bounded, by one functional clk period.
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk, for the command request and its payload
set_max_delay $clk_func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
