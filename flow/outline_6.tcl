# written by flow/size_outline.tcl from the synthesized netlist
# standard cells 7702.6 um2, macros 5430.7 um2, utilization 53.07%
set die_area {0 0 226.800 113.400}
set core_area {2.160 1.080 224.640 112.320}
