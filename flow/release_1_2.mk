# included by flow/flow.mk

# Release 1.2 lays the block out again from release 1.1's RTL, in the same
# outline and with the same pins, in a folder of its own. Its stages run the
# scripts of release 1.0's layout, with the settings below, which no stage of
# build/flow reads. A stage's stamp holds its settings, so a change of one
# setting reruns only the stages that read it.
flow_1_2_dir := build/flow_1_2

# clock tree: macro clocks ahead of their launching flops, chains restitched
# along the tree, and hold margins by class of endpoint (ps)
release_1_2_cts := CLOCK_TREE_SCRIPTS="flow/clock_balance.tcl flow/clock_schedule.tcl flow/scan_restitch.tcl" \
                   MACRO_CLOCK_ADVANCE=20 CLOCK_SCHEDULE_STEPS=1 HOLD_MARGINS_CTS="macro 15 data 15 scan 15"
stamp_extra_1_2_4_1_cts := flow/clock_balance.tcl flow/clock_schedule.tcl flow/scan_restitch.tcl flow/hold_repair.tcl

# global route: hold margins by class of endpoint (ps)
release_1_2_global_route := HOLD_MARGINS_GR="macro 15 data 15 scan 15"
stamp_extra_1_2_5_1_global_route := flow/hold_repair.tcl

# The setup repair of the clock tree and the global route aims at 130 ps, as
# in the derivative. Without it the global route of the layout with the
# retimed resets left lane 5's running mean at +58 ps at SS, under the
# leakage stage's floor.
settings_1_2_4_1_cts := $(release_1_2_cts) SETUP_MARGIN=130
settings_1_2_5_1_global_route := $(release_1_2_global_route) SETUP_MARGIN=130

# routed ECO: what routing took below the 12 ps target, on extracted wires,
# with 3 ps for the ECO's own wires, which its repair can only estimate, and
# the output port buffers back within 10 um of their pins
release_1_2_eco := HOLD_MARGIN_ROUTED=15 PORT_BUFFER_REACH=10

# The routed ECO also repairs slew and load on the extracted wires and lays
# the clock wires again under their rule, as the derivative's and the
# grade's do. In the layout with the retimed resets the buffer of lane 1's
# decoded shift drives 113 loads, and its wires took the slew from 95 ps at
# the driver to 380 ps at the far loads, which no driver swap repairs.
settings_1_2_5_3_eco := $(release_1_2_eco) ECO_REPAIR_DESIGN=1 ECO_CLOCK_RULE=keep HOLD_SHRINK_FRESH=1
stamp_extra_1_2_5_3_eco := flow/hold_repair.tcl

# Leakage recovery: SLVT logic cells with more than 250 ps of setup slack at
# the slow corner go to their LVT twins after the routed ECO and ahead of
# fill, and the slow corner's setup must stay at 100 ps or more. On the
# layout with the retimed resets the earlier 200 ps took setup at SS from
# +120 to +101 ps, as it did in the derivative's first layout, and stopped
# at the earlier floor of 125 ps.
settings_1_2_5_3_leakage := LEAKAGE_SLACK_THRESHOLD=250 LEAKAGE_SETUP_FLOOR=100
extra_5_3_leakage := flow/corners.tcl

previous_1_2_2_1_floorplan := $(release_synth_dir)/1_synth.odb
$(foreach n,$(shell seq 2 $(words $(stage_names))),$(eval previous_1_2_$(word $(n),$(stage_names)) := $(flow_1_2_dir)/$(word $(shell expr $(n) - 1),$(stage_names)).odb))
previous_1_2_5_4_fill := $(flow_1_2_dir)/5_3_slew.odb
$(eval $(call layout_stage,$(flow_1_2_dir),5_3_leakage,leakage_recovery,$(flow_1_2_dir)/5_3_eco.odb,1_2_5_3_leakage,FLOW_DIR=$(flow_1_2_dir) STAGE_INPUT=$(flow_1_2_dir)/5_3_eco.odb $(settings_1_2_5_3_leakage)))

# Slew on the final wires: drivers of pins within 10% of the 0.32 ns limit at
# either corner go to their SLVT twins after the leakage swap, as in the
# derivative. The first sign-off of the layout with the retimed resets found
# 71 pins over the limit at SS, the worst 0.361 ns in lane 1's ingress.
slew_1_2_settings := FLOW_DIR=$(flow_1_2_dir) STAGE_INPUT=$(flow_1_2_dir)/5_3_leakage.odb SLEW_MARGIN=10
$(eval $(call stamp,1_2_5_3_slew,$(flow_1_2_dir)/5_3_leakage.odb flow/slew_repair.tcl $(setup_files) flow/corners.tcl,$(slew_1_2_settings)))
$(flow_1_2_dir)/5_3_slew.odb: $(stamp_dir)/1_2_5_3_slew.sha
	$(slew_1_2_settings) SLEW_STEP=extract $(openroad_run) flow/slew_repair.tcl > $(flow_1_2_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_1_2_dir)/logs/5_3_slew.log; false; }
	$(slew_1_2_settings) SLEW_STEP=swap $(openroad_run) flow/slew_repair.tcl >> $(flow_1_2_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_1_2_dir)/logs/5_3_slew.log; false; }

$(foreach n,$(shell seq 1 $(words $(stage_names))),$(eval $(call layout_stage,$(flow_1_2_dir),$(word $(n),$(stage_names)),$(word $(n),$(stage_scripts)),$(previous_1_2_$(word $(n),$(stage_names))),1_2_$(word $(n),$(stage_names)),FLOW_DIR=$(flow_1_2_dir) STAGE_INPUT=$(previous_1_2_$(word $(n),$(stage_names))) $(settings_1_2_$(word $(n),$(stage_names))))))
$(eval $(call final_outputs,$(flow_1_2_dir),1_2_))

.PHONY: clock_tree_1_2 global_route_1_2 final_1_2
clock_tree_1_2: $(flow_1_2_dir)/4_1_cts.odb
global_route_1_2: $(flow_1_2_dir)/5_1_global_route.odb
final_1_2: $(flow_1_2_dir)/6_final.odb $(flow_1_2_dir)/6_final.gds $(flow_1_2_dir)/6_final_overview.png

# The leakage stage must stop where its swaps would take the slow corner's
# setup below the floor, as it must with every candidate swapped.
.PHONY: leakage-fault
leakage-fault: $(flow_1_2_dir)/5_3_eco.odb
	@mkdir -p $(fault_dir)/leakage/reports
	ln -sf $(abspath $(flow_1_2_dir))/5_2_route.spef $(fault_dir)/leakage/5_2_route.spef
	$(call expect_failure,leakage_floor,FLOW_DIR=$(fault_dir)/leakage STAGE_INPUT=$(flow_1_2_dir)/5_3_eco.odb \
	  LEAKAGE_SLACK_THRESHOLD=-1000000 LEAKAGE_SETUP_FLOOR=125 $(openroad_run) flow/leakage_recovery.tcl,setup at the slow corner fell to)
