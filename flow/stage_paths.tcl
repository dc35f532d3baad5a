set flow_dir build/flow

# A release that is laid out anew builds in a folder of its own, which the
# flow names together with each stage's input.
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
  set input_db $::env(STAGE_INPUT)
}

# The 1.2 GHz grade times its stages against constraints of its own.
set func_sdc constraints/peace_lpe_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc $::env(FUNC_SDC)
}
