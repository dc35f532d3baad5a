set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set spef $::env(VIEW_SPEF)

# clock gates
# The kit's clock gates time GCLK from CLK by an unconditional arc and by a
# falling arc under the condition (ENA) + (!ENA * SE). With scan_en held at
# 1, OpenSTA takes that condition as met and drops the unconditional arc, so
# a rising clock stops at every gate in the shift mode. The SEQ libraries
# are read from a copy without the condition, as the sign-off command reads
# them.
rename read_liberty read_kit_liberty
proc read_liberty {args} {
  set file [lindex $args end]
  if {![string match *_SEQ_* [file tail $file]]} {
    return [read_kit_liberty {*}$args]
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set freed [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {!$freed} {
    error "$file has no conditional clock-gate arc"
  }
  set copy [file join [file dirname $::env(VIEW_REFERENCE)] liberty_[pid] [file tail $file]]
  file mkdir [file dirname $copy]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_kit_liberty {*}[lrange $args 0 end-1] $copy
  file delete $copy
  catch {file delete [file dirname $copy]}
}

source flow/corner_libraries.tcl
read_db $database
read_spef $spef

# the mode's own constraints, timed as the sign-off command times them
source flow/stage_paths.tcl
set mode_sdc [regsub {_func\.sdc$} $func_sdc _$mode.sdc]
set ::clock_tree_built 1
source $mode_sdc
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrival queries of the constraints leave the reduced net models of
# that moment in the timer, so the parasitics are read again.
read_spef $spef

# clock arrivals
# An input delay with a reference pin counts from that register's early
# arrival for -min and its late arrival for -max, so both are written out.
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "$clock has no propagated tree in $database"
  }
  set reference [lindex $words end]
  set arrival($clock,pin) [get_full_name $reference]
  set arrival($clock,mean) [mean_clock_arrival $clock]
  set arrival($clock,early) [get_property $reference arrival_min_rise]
  set arrival($clock,late) [get_property $reference arrival_max_rise]
}

# reference timing
# Every endpoint in the format of the sign-off command's facts, and the
# worst slack through each port, for check_standalone_sdc.tcl.
proc slack_ns {value} {
  if {$value eq "INF"} {
    return none
  }
  return [format %.6f [expr {$value / 1000.0}]]
}

set reference_file [open $::env(VIEW_REFERENCE) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    puts $reference_file [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
  }
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  if {[get_property $port direction] ni {input output}} continue
  set pin [sta::get_port_pin $port]
  set kind data
  if {[sta::is_clock $pin]} {
    set kind clock
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind constant_[sta::pin_sim_logic_value $pin]
  }
  puts $reference_file [join [list port_slack [get_full_name $port] [get_property $port direction] $kind \
    [slack_ns [get_property $port slack_max]] [slack_ns [get_property $port slack_min]]] \t]
}
close $reference_file

# standalone constraints
set corner_name [dict get {slow SS fast FF} $corner]
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set clk_scan_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain ni $pclk_scan_chains} { lappend clk_scan_chains $chain }
}
proc port_list {base chains} {
  return "\[get_ports {[join [lmap chain $chains { format "%s\[%d\]" $base $chain }]]}\]"
}
proc arrival_lines {clock} {
  upvar #0 arrival arrival corner_name corner_name
  return [format {# %s reaches its registers %.1f ps after its port on average at %s. The
# budgets count from the register nearest that mean, %s,
# whose arrival under the 5%% derates is %.1f ps early and %.1f ps late.
set %s_early %.2f
set %s_late %.2f} $clock $arrival($clock,mean) $corner_name $arrival($clock,pin) \
    $arrival($clock,early) $arrival($clock,late) $clock $arrival($clock,early) $clock $arrival($clock,late)]
}

if {$mode eq "func"} {
  set clk_interface {set_input_delay -clock clk -max [expr {400 + $clk_late}] [get_ports {cr_valid cr_power[*] cr_phase[*]}]
set_input_delay -clock clk -max [expr {550 + $clk_late}] [get_ports frame_mark]
set_input_delay -clock clk -min [expr {0 + $clk_early}] [get_ports {cr_valid cr_power[*] cr_phase[*] frame_mark}]
set_output_delay -clock clk -max [expr {500 - $clk_late}] [get_ports irq]
set_output_delay -clock clk -min [expr {0 - $clk_early}] [get_ports irq]}
} else {
  set clk_interface {set_input_delay -clock clk -max [expr {4000 + $clk_late}] [get_ports {cr_valid cr_power[*] cr_phase[*] frame_mark}]
set_input_delay -clock clk -min [expr {0 + $clk_early}] [get_ports {cr_valid cr_power[*] cr_phase[*] frame_mark}]
set_output_delay -clock clk -max [expr {4000 - $clk_late}] [get_ports irq]
set_output_delay -clock clk -min [expr {0 - $clk_early}] [get_ports irq]}
}

set lines [list \
  "# written by flow/view_constraints.tcl from $database and $spef," \
  "# $mode mode at $corner_name; the block's own runs read $mode_sdc" \
  "# One file serves each mode and corner, because the port budgets count from a clock arrival" \
  "# that differs between SS and FF, and a file per corner needs no selector." \
  "" \
  "set_units -time ps -capacitance fF" \
  "" \
  "# clocks" \
  "create_clock -name clk -period [format %g $clk_period] \[get_ports clk\]" \
  "create_clock -name pclk -period [format %g $pclk_period] \[get_ports pclk\]" \
  "set_clock_uncertainty -setup 30 \[all_clocks\]" \
  "set_clock_uncertainty -hold 8 \[all_clocks\]" \
  "set_propagated_clock \[all_clocks\]" \
  "" \
  "# mode" \
  "# scan_en selects the mode and is held by case analysis." \
  "set_case_analysis $scan_value \[get_ports scan_en\]" \
  "" \
  "# port drive and load" \
  "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]" \
  "set_load 10 \[all_outputs\]" \
  "" \
  "# on-chip variation" \
  "set_timing_derate -early 0.95 -cell_delay" \
  "set_timing_derate -late 1.05 -cell_delay" \
  "set_timing_derate -early 0.95 -net_delay" \
  "set_timing_derate -late 1.05 -net_delay" \
  "" \
  "# The register-file macros have a typical view only, so their own delays" \
  "# carry 10% at every corner." \
  "foreach macro {fakeregfile_64x64 fakeregfile_128x64} {" \
  "  set_timing_derate -early 0.90 -cell_delay \[get_lib_cells */\$macro\]" \
  "  set_timing_derate -late 1.10 -cell_delay \[get_lib_cells */\$macro\]" \
  "}" \
  "" \
  "# clk interface" \
  [arrival_lines clk] \
  "" \
  "# Input budgets add to the arrival, and output budgets count back from it." \
  $clk_interface \
  "" \
  "# Scan ports take [expr {$clk_scan_budget == 0.4 * $clk_period ? "40% of their chain's clock period" : "400 ps at clk and 40% of the pclk period"}]. The pclk flops form chain" \
  "# [join $pclk_scan_chains {, }] and the clk flops the other [llength $clk_scan_chains]." \
  "set_input_delay -clock clk -max \[expr {[format %g $clk_scan_budget] + \$clk_late}\] [port_list scan_in $clk_scan_chains]" \
  "set_input_delay -clock clk -min \[expr {0 + \$clk_early}\] [port_list scan_in $clk_scan_chains]" \
  "set_output_delay -clock clk -max \[expr {[format %g $clk_scan_budget] - \$clk_late}\] [port_list scan_out $clk_scan_chains]" \
  "set_output_delay -clock clk -min \[expr {0 - \$clk_early}\] [port_list scan_out $clk_scan_chains]" \
  "" \
  "# pclk interface" \
  [arrival_lines pclk] \
  "" \
  "set_input_delay -clock pclk -max \[expr {[format %g $apb_budget] + \$pclk_late}\] \[get_ports {paddr\[*\] psel penable pwrite pwdata\[*\]}\]" \
  "set_input_delay -clock pclk -min \[expr {0 + \$pclk_early}\] \[get_ports {paddr\[*\] psel penable pwrite pwdata\[*\]}\]" \
  "set_output_delay -clock pclk -max \[expr {[format %g $apb_budget] - \$pclk_late}\] \[get_ports {prdata\[*\] pready pslverr}\]" \
  "set_output_delay -clock pclk -min \[expr {0 - \$pclk_early}\] \[get_ports {prdata\[*\] pready pslverr}\]" \
  "set_input_delay -clock pclk -max \[expr {[format %g $pclk_scan_budget] + \$pclk_late}\] [port_list scan_in $pclk_scan_chains]" \
  "set_input_delay -clock pclk -min \[expr {0 + \$pclk_early}\] [port_list scan_in $pclk_scan_chains]" \
  "set_output_delay -clock pclk -max \[expr {[format %g $pclk_scan_budget] - \$pclk_late}\] [port_list scan_out $pclk_scan_chains]" \
  "set_output_delay -clock pclk -min \[expr {0 - \$pclk_early}\] [port_list scan_out $pclk_scan_chains]" \
  "" \
  "# resets" \
  "# rst_n and presetn are asynchronous and each is released through a reset" \
  "# synchronizer, so their paths are bounded instead of timed to a clock." \
  "set_max_delay [format %g $clk_func_period] -ignore_clock_latency -from \[get_ports {rst_n presetn}\]" \
  "# no hold relation exists for an asynchronous reset pin" \
  "set_false_path -hold -from \[get_ports {rst_n presetn}\]" \
  "" \
  "# A falling presetn clears the pclk reset synchronizer, which gates pready," \
  "# pslverr and prdata, so it reaches those ports through the clear arc of a" \
  "# flop. OpenSTA times that arc only with this variable set." \
  "set sta_preset_clear_arcs_enabled 1" \
  "" \
  "# That path is bounded at the pins that drive the APB outputs, since the ports'" \
  "# output delay belongs to pclk. -probe keeps the pclk paths through the pins," \
  "# and OpenSTA warns that the pins are no endpoints." \
  "set apb_output_drivers \[get_pins -of_objects \[get_nets {prdata\[*\] pready pslverr}\] -filter \"direction == output\"\]" \
  "set_max_delay [format %g $clk_func_period] -ignore_clock_latency -probe -fall_from \[get_ports presetn\] -to \$apb_output_drivers" \
  "# the ports themselves take no setup check from the falling presetn" \
  "set_false_path -setup -fall_from \[get_ports presetn\] -to \[get_ports {prdata\[*\] pready pslverr}\]" \
  "" \
  "# crossings between clk and pclk" \
  "# Every crossing is a two-flop synchronizer or data held stable under a" \
  "# synchronized handshake, so only its delay is bounded." \
  "set_max_delay [format %g $clk_func_period] -ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks pclk\]" \
  "set_max_delay [format %g $clk_func_period] -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks clk\]" \
  "# no hold relation exists between the asynchronous clocks" \
  "set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks pclk\]" \
  "# no hold relation exists between the asynchronous clocks" \
  "set_false_path -hold -from \[get_clocks pclk\] -to \[get_clocks clk\]"]

set sdc_file [open $::env(VIEW_SDC) w]
puts $sdc_file [join $lines \n]
close $sdc_file
puts "wrote $::env(VIEW_SDC): clk from $arrival(clk,early) to $arrival(clk,late) ps, pclk from $arrival(pclk,early) to $arrival(pclk,late) ps"
