if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "FAIL  input            set CHECK_DATABASE to an existing database"
  exit 1
}
set database $::env(CHECK_DATABASE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# one corner a session, SS or FF
source $platform_dir/liberty_suppressions.tcl
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_${check_corner}_nldm_211120.lib.gz INVBUF_${vt}_${check_corner}_nldm_220122.lib.gz
                 OA_${vt}_${check_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${check_corner}_nldm_211120.lib.gz
                 SEQ_${vt}_${check_corner}_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  lappend liberty_files $platform_dir/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-3} {
  puts "FAIL  input            the libraries' time unit is not 1 ps"
  exit 1
}

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/stage_paths.tcl
read_sdc $func_sdc

# Clock arrivals are the tree's own, so the constraints' on-chip variation
# derates are taken off again, unless the caller times paths with them.
if {!([info exists keep_derates] && $keep_derates)} {
  unset_timing_derate
}

# parasitics: a given SPEF, else extraction of a routed database, else the
# placement estimate with clock wires on M5 as the flow assumes
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  # The extractor does not annotate the timer itself, so its result goes
  # through a SPEF file of this session.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set extracted build/checks/extracted/[pid].spef
  file mkdir [file dirname $extracted]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted with the kit's rules"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The clock pins of the macros and flops of one clock. A write clock has no
# clock-to-output arc, so all_registers leaves it out and the macros' clock
# pins are collected from the macros themselves.
proc compare_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

proc macro_instances {} {
  set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isBlock] ? [[$inst getMaster] getName] : [continue]} }]]
  return [lsort -command compare_names [concat {*}[lmap master $masters { get_cells -hierarchical -filter "ref_name == $master" }]]]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}

proc macro_clock_pins {inst clock} {
  set pins [list]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock] && $clock in [clock_names $pin]} { lappend pins $pin }
  }
  return [lsort -command compare_names $pins]
}

proc clock_sinks {clock} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [macro_instances] {
    foreach pin [macro_clock_pins $inst $clock] { dict set sinks [get_full_name $pin] $pin }
  }
  return $sinks
}

proc is_macro_pin {pin} {
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

# sinks still on the clock port's own net, which is so before a tree is built
proc sinks_on_port {sinks} {
  set bare 0
  foreach {name pin} $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} { incr bare }
  }
  return $bare
}
