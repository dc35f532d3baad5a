# Each mode and corner is checked in an sta session of its own, which loads
# only the hand-off netlist, SPEF, the kit's Liberty and the standalone SDC.
if {![info exists ::env(CHECK_MODE)]} {
  foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC_DIR CHECK_REFERENCE_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      puts "FAIL  input                  set $name to an existing file or folder"
      exit 1
    }
  }
  if {![info exists ::env(CHECK_WORK_DIR)]} {
    puts "FAIL  input                  set CHECK_WORK_DIR to a folder for the port tables"
    exit 1
  }
  file mkdir $::env(CHECK_WORK_DIR)
  set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : {func shift}}]
  set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {slow fast}}]
  set failures 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set status [catch {exec sta -no_splash -no_init -exit [info script] 2>@1} output]
      set verdicts [lsearch -all -inline -regexp [split $output \n] {^(pass|FAIL|note|        )}]
      foreach line $verdicts { puts $line }
      incr failures [llength [lsearch -all -regexp $verdicts {^FAIL}]]
      if {![llength [lsearch -all -regexp $verdicts {^pass  signoff|^note  signoff|^FAIL}]]} {
        puts [format "FAIL  %-22s %s" session-$mode-$corner "the session ended early:"]
        puts [join [lrange [split $output \n] end-5 end] \n]
        incr failures
      } elseif {$status && ![llength [lsearch -all -regexp $verdicts {^FAIL}]]} {
        puts [format "FAIL  %-22s %s" session-$mode-$corner "the session failed without a verdict"]
        incr failures
      }
    }
  }
  exit [expr {$failures ? 1 : 0}]
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set scene $mode-$corner
set sdc $::env(CHECK_SDC_DIR)/peace_lpe_${mode}_$corner.sdc
set reference $::env(CHECK_REFERENCE_DIR)/port_slack_${mode}_$corner.tsv
set tolerance_ns 0.002

set failures 0
proc verdict {passed name detail} {
  if {!$passed} { incr ::failures }
  puts [format "%s  %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

foreach file [list $sdc $reference] {
  if {![file exists $file]} {
    verdict 0 input-$scene "no file $file"
    exit 1
  }
}

# load
# flow/corner_libraries.tcl suppresses a kit warning by the OpenROAD command.
proc suppress_message {tool id} { sta::suppress_msg $id }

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
  set copy [file join $::env(CHECK_WORK_DIR) liberty_[pid] [file tail $file]]
  file mkdir [file dirname $copy]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_kit_liberty {*}[lrange $args 0 end-1] $copy
  file delete $copy
  catch {file delete [file dirname $copy]}
}

sta::redirect_string_begin
set load_failed [catch {
  source flow/corner_libraries.tcl
  read_verilog $::env(CHECK_NETLIST)
  link_design peace_lpe
  read_spef $::env(CHECK_SPEF)
  read_sdc $sdc
} load_error]
set load_log [sta::redirect_string_end]
if {$load_failed} {
  verdict 0 load-$scene "[file tail $sdc]: $load_error"
  exit 1
}

# The presetn bound is set with -probe on the pins that drive the APB
# outputs, and OpenSTA warns that those pins are no endpoints.
set probe_pins {}
foreach pin [get_pins -of_objects [get_nets {prdata[*] pready pslverr}] -filter "direction == output"] {
  dict set probe_pins [get_full_name $pin] 1
}
set messages {}
set probe_warnings 0
foreach line [split $load_log \n] {
  if {![regexp {^(Warning|Error)} $line]} continue
  if {[regexp {^Warning 1551: .*'([^']+)' is not a valid endpoint} $line -> pin] && [dict exists $probe_pins $pin]} {
    incr probe_warnings
    continue
  }
  lappend messages $line
}
set physical [get_cells -quiet -hierarchical -filter "ref_name =~ *TAPCELL* || ref_name =~ *FILLER* || ref_name =~ *DECAP*"]
set cells [llength [get_cells -hierarchical *]]
if {[llength $messages] || [llength $physical]} {
  verdict 0 load-$scene "[llength $messages] messages, [llength $physical] tap or fill cells; first: [lindex $messages 0]"
  exit 1
}
verdict 1 load-$scene "[file tail $sdc] on $cells cells without tap or fill, no message but $probe_warnings STA-1551 on the presetn probe pins"

# the analysis of the sign-off command
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics
# The clock tree's dummy loads drive nets without a load, which carry no
# parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set bare {}
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend bare $name
  }
}
if {[llength [lsearch -all -glob $annotation Found*]] != 2} {
  verdict 0 spef-$scene "report_parasitic_annotation could not be read"
} elseif {[llength $bare]} {
  verdict 0 spef-$scene "[llength $bare] loaded drivers without parasitics: [lrange $bare 0 4]"
} else {
  verdict 1 spef-$scene "every driver with a load annotated"
}

# every port constrained
proc slack_ns {value} {
  if {$value eq "INF"} {
    return none
  }
  return [format %.6f [expr {$value / 1000.0}]]
}

set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  set pin [sta::get_port_pin $port]
  set kind data
  if {[sta::is_clock $pin]} {
    set kind clock
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind constant_[sta::pin_sim_logic_value $pin]
  }
  dict set ports [get_full_name $port] [list $kind [slack_ns [get_property $port slack_max]] [slack_ns [get_property $port slack_min]]]
}

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set delay_report [string trim [sta::redirect_string_end]]

# A port without a port delay is accepted only where a path delay bounds it,
# which is so for the asynchronous resets.
set undelayed {}
foreach line [lrange [split $delay_report \n] 1 end] {
  lappend undelayed [string trim $line]
}
set unbounded {}
dict for {name row} $ports {
  lassign $row kind setup hold
  if {$kind eq "data" && $setup eq "none"} { lappend unbounded $name }
}
foreach name $undelayed {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 1] eq "none"} { lappend unbounded $name }
}
set data_ports [llength [lsearch -all -index 0 [dict values $ports] data]]
if {$setup_report ne ""} {
  verdict 0 constrained-$scene "check_setup: [join [split $setup_report \n] { }]"
} elseif {[llength $unbounded]} {
  verdict 0 constrained-$scene "[llength [lsort -unique $unbounded]] ports without a setup path: [lrange [lsort -unique $unbounded] 0 9]"
} else {
  verdict 1 constrained-$scene "check_setup clean but the port delays of [join $undelayed { and }], which set_max_delay bounds; $data_ports data ports timed"
}

# reference timing
# Endpoints are keyed by their check and pin. One pin can end paths of
# several groups, such as a reset bound and a clock, so each key holds a
# sorted list of slacks.
proc read_slacks {file} {
  set slacks {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side role - slack endpoint startpoint
    dict lappend slacks [list $side $endpoint] [list $slack $startpoint]
  }
  close $stream
  return [dict map {key values} $slacks { lsort -real -index 0 $values }]
}

set own {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    dict lappend own [list $side [get_full_name [$end pin]]] \
      [list [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name [get_property $end startpoint]]]
  }
}
set own [dict map {key values} $own { lsort -real -index 0 $values }]

# compares the endpoints of a reference with this session's, and counts
# those on paths that start or end at a port
proc compare_endpoints {theirs} {
  upvar #0 own own ports ports tolerance_ns tolerance_ns
  set on_ports 0
  set largest 0.0
  set where ""
  set wrong {}
  set touched {}
  dict for {key values} $theirs {
    lassign $key side endpoint
    if {![dict exists $own $key] || [llength [dict get $own $key]] != [llength $values]} {
      lappend wrong "$side $endpoint"
      continue
    }
    set on_port 0
    foreach value $values mine [dict get $own $key] {
      set difference [expr {abs([lindex $mine 0] - [lindex $value 0])}]
      if {$difference > $largest} {
        set largest $difference
        set where "$side $endpoint from [lindex $value 1]"
      }
      if {$difference > $tolerance_ns} { lappend wrong "$side $endpoint" }
      foreach name [list $endpoint [lindex $value 1]] {
        if {[dict exists $ports $name]} {
          dict set touched $name 1
          set on_port 1
        }
      }
    }
    incr on_ports $on_port
  }
  set extra [llength [lmap key [dict keys $own] { expr {[dict exists $theirs $key] ? [continue] : $key} }]]
  if {$extra} { lappend wrong "$extra endpoints of this session only" }
  return [list [dict size $theirs] [lsort -unique $wrong] [expr {$largest * 1000}] $where $on_ports [dict size $touched]]
}

# ports against the mode's own constraints
set rows {}
set stream [open $reference]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "port_slack"} { dict set rows [lindex $fields 1] [lrange $fields 2 end] }
}
close $stream

set wrong {}
set largest 0.0
set where ""
set table [list [format "%-18s %-6s %-10s %10s %10s %8s %10s %10s %8s" port dir kind \
  setup_ref setup_own diff_ps hold_ref hold_own diff_ps]]
dict for {name row} $rows {
  lassign $row direction kind setup hold
  if {![dict exists $ports $name]} {
    lappend wrong "$name missing"
    continue
  }
  lassign [dict get $ports $name] own_kind own_setup own_hold
  set differences {}
  foreach theirs [list $setup $hold] mine [list $own_setup $own_hold] side {setup hold} {
    if {$kind ne "data"} {
      lappend differences -
    } elseif {$theirs eq "none" || $mine eq "none"} {
      if {$theirs ne $mine} { lappend wrong "$name $side" }
      lappend differences -
    } else {
      set difference [expr {($mine - $theirs) * 1000}]
      lappend differences [format %.3f $difference]
      if {abs($difference) > $largest} {
        set largest [expr {abs($difference)}]
        set where "$name $side"
      }
      if {abs($difference) > $tolerance_ns * 1000} { lappend wrong "$name $side" }
    }
  }
  if {$own_kind ne $kind} { lappend wrong "$name is $own_kind, not $kind" }
  lappend table [format "%-18s %-6s %-10s %10s %10s %8s %10s %10s %8s" $name $direction $kind \
    $setup $own_setup [lindex $differences 0] $hold $own_hold [lindex $differences 1]]
}
set stream [open $::env(CHECK_WORK_DIR)/standalone_ports_${mode}_$corner.txt w]
puts $stream [join $table \n]
close $stream
source flow/stage_paths.tcl
set detail "[dict size $rows] ports against [regsub {_func\.sdc$} $func_sdc _$mode.sdc] with the sign-off SDC procedures,\
  largest difference [format %.3f $largest] ps ($where)"
if {[dict size $rows] != [dict size $ports]} {
  verdict 0 ports-$scene "[dict size $ports] ports here, [dict size $rows] in the reference"
} elseif {[llength $wrong]} {
  verdict 0 ports-$scene "[llength $wrong] port slacks off by more than 2 ps or differently constrained: [lrange $wrong 0 5]; $detail"
} else {
  verdict 1 ports-$scene $detail
}

lassign [compare_endpoints [read_slacks $reference]] compared wrong largest where
set detail "$compared setup and hold endpoints against the same session, largest difference [format %.3f $largest] ps ($where)"
verdict [expr {![llength $wrong]}] endpoints-$scene [expr {[llength $wrong] ? "[llength $wrong] off: [lrange $wrong 0 3]; $detail" : $detail}]

# the sign-off run's own timing
# Its facts list every endpoint's worst path with its startpoint, and apply
# only where the run timed this same netlist.
if {![info exists ::env(CHECK_SIGNOFF)] || $::env(CHECK_SIGNOFF) eq ""} {
  puts [format "note  %-22s %s" signoff-$scene "not compared, since no sign-off run was given"]
  exit [expr {$failures ? 1 : 0}]
}
set run $::env(CHECK_SIGNOFF)
set facts $run/timing/$mode/[dict get {slow SS fast FF} $corner]/sta.tsv
if {![file exists $facts] || ![file exists $run/layout/final.v]} {
  verdict 0 signoff-$scene "no timing facts or netlist of a sign-off run in $run"
  exit 1
}
if {[catch {exec cmp -s $run/layout/final.v $::env(CHECK_NETLIST)}]} {
  verdict 0 signoff-$scene "the sign-off run in $run timed another netlist; set view_signoff to its run or leave it empty"
  exit 1
}
lassign [compare_endpoints [read_slacks $facts]] compared signoff_wrong largest where on_ports touched
set detail "$compared setup and hold endpoints of the sign-off run [file tail $run], $on_ports on paths from or to $touched ports,\
  largest difference [format %.3f $largest] ps ($where)"
if {[llength $signoff_wrong]} {
  verdict 0 signoff-$scene "[llength $signoff_wrong] off: [lrange $signoff_wrong 0 3]; $detail"
} else {
  verdict 1 signoff-$scene $detail
}
exit [expr {$failures ? 1 : 0}]
