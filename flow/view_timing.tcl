set corner $::env(VIEW_CORNER)
source flow/corner_libraries.tcl

read_db $::env(VIEW_DATABASE)

# The model is written without the inputs' driving cell, which
# write_timing_model would count into every arc from an input.
set ::clock_tree_built 1
set ::timing_model_view 1
source flow/stage_paths.tcl
read_sdc $func_sdc

# A load set after the SPEF is timed wrongly until the SPEF is read again, so
# the SPEF comes after the constraints. Read before them, it made every
# clock-to-output arc about 27 ps longer than flat timing gives.
read_spef $::env(VIEW_SPEF)

# write_timing_model sets the constraints' derates aside with the port delays
# and loads, so the model carries no on-chip variation and the top adds the
# margin given in the integration notes. Nothing may time the design before
# it: after a timing report here, the fast model's clock-to-output arcs came
# out 11 to 13 ps longer than the block's own timing.
write_timing_model -library_name peace_lpe_$corner -cell_name peace_lpe $::env(VIEW_LIBERTY)
