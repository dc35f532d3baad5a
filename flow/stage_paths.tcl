set flow_dir build/flow

# A release that is laid out anew builds in a folder of its own, which the
# flow names together with each stage's input.
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
  set input_db $::env(STAGE_INPUT)
}
