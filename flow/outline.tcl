# written by flow/size_outline.tcl from the synthesized netlist
# standard cells 7116.0 um2, macros 5430.7 um2, utilization 52.99%
set die_area {0 0 221.940 110.970}
set core_area {2.160 1.080 219.780 109.890}
