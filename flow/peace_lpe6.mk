# included by flow/flow.mk

# The six-engine derivative is laid out from its own synthesis in an outline
# of its own, in build/flow_6, by the stages and settings of release 1.2. Its
# settings below are read by no stage of the five-engine layouts.
flow_6_dir := build/flow_6
outline_6 := flow/outline_6.tcl

# outline, sized once from the first synthesis and then frozen
.PHONY: outline_6
outline_6: $(synth_6_dir)/1_synth.odb
	SIZE_INPUT=$(synth_6_dir)/1_synth.odb OUTLINE=$(outline_6) openroad -threads 4 -exit -no_init flow/size_outline.tcl

settings_6_2_1_floorplan := OUTLINE=$(outline_6)
stamp_extra_6_2_1_floorplan := $(outline_6)

# Clock tree and global route: release 1.2's settings, with the setup repair
# aimed at 130 ps. The first layout's routed setup was limited to 105 ps by
# the broadcast of the sequencer's victim_load to the lane aligners and their
# clock gates, and only 19 endpoints lay below 130 ps. Within a chain, a
# leaf within 1 ps of the latest follows by place where its link keeps 18 ps
# of hold (runs/clock_schedule.rst). Every hold cell is shrunk on slacks read
# after a full update (runs/leakage_recovery.rst).
settings_6_4_1_cts := $(release_1_2_cts) SETUP_MARGIN=130 SCAN_LEAF_TOLERANCE=1 SCAN_LINK_SLACK=18 HOLD_SHRINK_FRESH=1
stamp_extra_6_4_1_cts := $(stamp_extra_1_2_4_1_cts)

settings_6_5_1_global_route := $(release_1_2_global_route) SETUP_MARGIN=130 HOLD_SHRINK_FRESH=1
stamp_extra_6_5_1_global_route := $(stamp_extra_1_2_5_1_global_route)

# Routed ECO: slew and load repaired on the extracted wires first, since the
# first layout's detailed route left five pins over the 0.32 ns slew limit
# at SS. The clock rule stays on and the clock wires are laid again, so that
# the ECO's new wires keep the rule's spacing (runs/eco_route.rst).
settings_6_5_3_eco := $(release_1_2_eco) ECO_REPAIR_DESIGN=1 ECO_CLOCK_RULE=keep HOLD_SHRINK_FRESH=1
stamp_extra_6_5_3_eco := $(stamp_extra_1_2_5_3_eco)

# Leakage recovery: SLVT logic cells with more than 250 ps of setup slack at
# SS go to LVT, and setup at SS must stay at 115 ps or more. At release 1.2's
# 200 ps every cell of a lane 5 ingress path went to LVT together, and its
# slack fell from over 200 to 100 ps. At 250 ps the routed setup of 123 ps
# stays as it is (runs/peace_lpe6.rst).
settings_6_5_3_leakage := LEAKAGE_SLACK_THRESHOLD=250 LEAKAGE_SETUP_FLOOR=115

previous_6_2_1_floorplan := $(synth_6_dir)/1_synth.odb
$(foreach n,$(shell seq 2 $(words $(stage_names))),$(eval previous_6_$(word $(n),$(stage_names)) := $(flow_6_dir)/$(word $(shell expr $(n) - 1),$(stage_names)).odb))
previous_6_5_4_fill := $(flow_6_dir)/5_3_slew.odb
$(eval $(call layout_stage,$(flow_6_dir),5_3_leakage,leakage_recovery,$(flow_6_dir)/5_3_eco.odb,6_5_3_leakage,FLOW_DIR=$(flow_6_dir) STAGE_INPUT=$(flow_6_dir)/5_3_eco.odb $(settings_6_5_3_leakage)))

# Slew on the final wires: drivers of pins within 10% of the 0.32 ns limit at
# either corner go to their SLVT twins after the leakage swap. The route of
# run six_third's ECO took one scan link from 253 to 325 ps after the ECO's
# own slew repair had read it.
slew_6_settings := FLOW_DIR=$(flow_6_dir) STAGE_INPUT=$(flow_6_dir)/5_3_leakage.odb SLEW_MARGIN=10
$(eval $(call stamp,6_5_3_slew,$(flow_6_dir)/5_3_leakage.odb flow/slew_repair.tcl $(setup_files) flow/corners.tcl,$(slew_6_settings)))
$(flow_6_dir)/5_3_slew.odb: $(stamp_dir)/6_5_3_slew.sha
	$(slew_6_settings) SLEW_STEP=extract $(openroad_run) flow/slew_repair.tcl > $(flow_6_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_6_dir)/logs/5_3_slew.log; false; }
	$(slew_6_settings) SLEW_STEP=swap $(openroad_run) flow/slew_repair.tcl >> $(flow_6_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_6_dir)/logs/5_3_slew.log; false; }

$(foreach n,$(shell seq 1 $(words $(stage_names))),$(eval $(call layout_stage,$(flow_6_dir),$(word $(n),$(stage_names)),$(word $(n),$(stage_scripts)),$(previous_6_$(word $(n),$(stage_names))),6_$(word $(n),$(stage_names)),FLOW_DIR=$(flow_6_dir) STAGE_INPUT=$(previous_6_$(word $(n),$(stage_names))) $(settings_6_$(word $(n),$(stage_names))))))
$(eval $(call final_outputs,$(flow_6_dir),6_))

.PHONY: synth_6 floorplan_6 global_place_6 place_6 clock_tree_6 global_route_6 route_6 final_6 check-floorplan-6
synth_6: $(synth_6_dir)/1_synth.odb
floorplan_6: $(flow_6_dir)/2_6_scan.odb
global_place_6: $(flow_6_dir)/3_1_global_place.odb
place_6: $(flow_6_dir)/3_3_scan_stitch.odb
clock_tree_6: $(flow_6_dir)/4_1_cts.odb
global_route_6: $(flow_6_dir)/5_1_global_route.odb
route_6: $(flow_6_dir)/5_2_route.odb
final_6: $(flow_6_dir)/6_final.odb $(flow_6_dir)/6_final.gds $(flow_6_dir)/6_final_overview.png

check-floorplan-6: $(flow_6_dir)/3_1_global_place.odb
	CHECK_DATABASE=$< CHECK_SYNTHESIS=$(synth_6_dir)/1_synth.odb OUTLINE=$(outline_6) \
	  openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl
