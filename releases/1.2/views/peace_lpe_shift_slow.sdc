# written by flow/view_constraints.tcl from build/flow_1_2/6_final.odb and build/views_1_2/peace_lpe.spef,
# shift mode at SS; the block's own runs read constraints/peace_lpe_shift.sdc
# One file serves each mode and corner, because the port budgets count from a clock arrival
# that differs between SS and FF, and a file per corner needs no selector.

set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# mode
# scan_en selects the mode and is held by case analysis.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# clk interface
# clk reaches its registers 280.7 ps after its port on average at SS. The
# budgets count from the register nearest that mean, lane[6].u_ingress/word_power[57]$_DFF_P_/CLK,
# whose arrival under the 5% derates is 258.8 ps early and 302.6 ps late.
set clk_early 258.80
set clk_late 302.64

# Input budgets add to the arrival, and output budgets count back from it.
set_input_delay -clock clk -max [expr {4000 + $clk_late}] [get_ports {cr_valid cr_power[*] cr_phase[*] frame_mark}]
set_input_delay -clock clk -min [expr {0 + $clk_early}] [get_ports {cr_valid cr_power[*] cr_phase[*] frame_mark}]
set_output_delay -clock clk -max [expr {4000 - $clk_late}] [get_ports irq]
set_output_delay -clock clk -min [expr {0 - $clk_early}] [get_ports irq]

# Scan ports take 40% of their chain's clock period. The pclk flops form chain
# 8 and the clk flops the other 15.
set_input_delay -clock clk -max [expr {4000 + $clk_late}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay -clock clk -min [expr {0 + $clk_early}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay -clock clk -max [expr {4000 - $clk_late}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay -clock clk -min [expr {0 - $clk_early}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# pclk interface
# pclk reaches its registers 93.5 ps after its port on average at SS. The
# budgets count from the register nearest that mean, u_registers.command_payload_bin[5]$_DFFE_PP_/CLK,
# whose arrival under the 5% derates is 85.1 ps early and 101.9 ps late.
set pclk_early 85.06
set pclk_late 101.94

set_input_delay -clock pclk -max [expr {4000 + $pclk_late}] [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay -clock pclk -min [expr {0 + $pclk_early}] [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay -clock pclk -max [expr {4000 - $pclk_late}] [get_ports {prdata[*] pready pslverr}]
set_output_delay -clock pclk -min [expr {0 - $pclk_early}] [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk -max [expr {4000 + $pclk_late}] [get_ports {scan_in[8]}]
set_input_delay -clock pclk -min [expr {0 + $pclk_early}] [get_ports {scan_in[8]}]
set_output_delay -clock pclk -max [expr {4000 - $pclk_late}] [get_ports {scan_out[8]}]
set_output_delay -clock pclk -min [expr {0 - $pclk_early}] [get_ports {scan_out[8]}]

# resets
# rst_n and presetn are asynchronous and each is released through a reset
# synchronizer, so their paths are bounded instead of timed to a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold relation exists for an asynchronous reset pin
set_false_path -hold -from [get_ports {rst_n presetn}]

# A falling presetn clears the pclk reset synchronizer, which gates pready,
# pslverr and prdata, so it reaches those ports through the clear arc of a
# flop. OpenSTA times that arc only with this variable set.
set sta_preset_clear_arcs_enabled 1

# That path is bounded at the pins that drive the APB outputs, since the ports'
# output delay belongs to pclk. -probe keeps the pclk paths through the pins,
# and OpenSTA warns that the pins are no endpoints.
set apb_output_drivers [get_pins -of_objects [get_nets {prdata[*] pready pslverr}] -filter "direction == output"]
set_max_delay 1000 -ignore_clock_latency -probe -fall_from [get_ports presetn] -to $apb_output_drivers
# the ports themselves take no setup check from the falling presetn
set_false_path -setup -fall_from [get_ports presetn] -to [get_ports {prdata[*] pready pslverr}]

# crossings between clk and pclk
# Every crossing is a two-flop synchronizer or data held stable under a
# synchronized handshake, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
