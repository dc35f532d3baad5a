set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/stage_paths.tcl

# slow corner views
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_db $input_db

# The scan enable is left free here, so that both the functional and the shift
# paths are repaired.
set ::scan_enable_free 1
read_sdc $func_sdc

source $platform_dir/setRC.tcl

# routing layers, once the floorplan has made the tracks
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
