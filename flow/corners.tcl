set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/stage_paths.tcl

# slow and fast corner views
# The register files have a typical view only, which both corners read. The
# SDC derates their delays by 10%.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                   OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                   SEQ_${vt}_${process}_nldm_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

read_db $input_db

# The scan enable is left free, so that both the functional and the shift
# paths are repaired.
set ::scan_enable_free 1
read_sdc $func_sdc

# Clock wires are estimated on M5, which has 19 ohm/um, since the platform's
# default clock estimate of 51 ohm/um overstates the tree's insertion.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# The hold-delay cells are freed from the platform's list, since they fix a
# hold miss in less area than a chain of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

proc report_timing_summary {report title} {
  puts $report $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup_wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold_wns [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts $report [format "  %-5s setup_wns_ns %7.3f  setup_tns_ns %9.3f  hold_wns_ns %7.3f  hold_tns_ns %9.3f" \
      $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}
