# Writes the fast model from a session set up as the flow's final stage, with
# both corners loaded, so that check_timing_views.py must find slow delays in
# it.
set input_db $::env(FAULT_INPUT)
set ::clock_tree_built 1
source flow/corners.tcl
read_spef -corner slow $::env(FAULT_SPEF)
read_spef -corner fast $::env(FAULT_SPEF)
file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_timing_model -scene fast -library_name peace_lpe_fast -cell_name peace_lpe $::env(FAULT_OUTPUT)
