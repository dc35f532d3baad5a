# Liberty of one corner for a session that times it alone, with $corner set
# to slow (SS) or fast (FF). The register files have a typical view only,
# which both corners read.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]

source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz
                 OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                 SEQ_${vt}_${process}_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
