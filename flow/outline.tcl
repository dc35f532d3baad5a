# written by flow/size_outline.tcl from the synthesized netlist
# standard cells 6925.6 um2, macros 5430.7 um2, utilization 52.97%
set die_area {0 0 220.320 110.160}
set core_area {2.160 1.080 218.160 109.080}
