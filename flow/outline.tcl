# written by flow/size_outline.tcl from the synthesized netlist
# standard cells 7034.3 um2, macros 5149.8 um2, utilization 53.02%
set die_area {0 0 218.700 109.350}
set core_area {2.160 1.080 216.540 108.270}
