# Writes the fast model as flow/view_timing.tcl does, but after a timing
# report, so that the model's clock-to-output arcs no longer match the
# block's timing and check_timing_views.py must report them.
set corner fast
source flow/corner_libraries.tcl
read_db $::env(FAULT_INPUT)
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/stage_paths.tcl
read_sdc $func_sdc
read_spef $::env(FAULT_SPEF)
report_checks -path_delay max -to [get_ports irq]
file mkdir [file dirname $::env(FAULT_OUTPUT)]
write_timing_model -library_name peace_lpe_fast -cell_name peace_lpe $::env(FAULT_OUTPUT)
