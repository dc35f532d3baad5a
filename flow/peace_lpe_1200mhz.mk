# included by flow/flow.mk

# The 1.2 GHz grade is the five-engine block at 0.833 ns, synthesised from
# the RTL of rtl/ against its own constraints and laid out in build/flow_2_0
# in release 1.2's outline, with release 1.2's pins and macro places. Every
# stage reads the grade's constraints through FUNC_SDC. Its settings below
# are read by no stage of the released layouts.
flow_2_0_dir := build/flow_2_0
grade_func_sdc := constraints/peace_lpe_1200mhz_func.sdc
grade_env := FUNC_SDC=$(grade_func_sdc)

# synthesis at the grade's period
synth_2_0_dir := $(flow_dir)/results/asap7/peace_lpe/grade_1200mhz
orfs_2_0 := $(orfs) FLOW_VARIANT=grade_1200mhz SDC_FILE=$(abspath $(grade_func_sdc)) ABC_CLOCK_PERIOD_IN_PS=833
$(eval $(call stamp,synth_2_0,$(rtl_files) flow/config.mk $(sdc_files),$(orfs_dont_use) ABC_CLOCK_PERIOD_IN_PS=833))
$(synth_2_0_dir)/1_synth.odb: $(stamp_dir)/synth_2_0.sha
	$(orfs_2_0) clean_synth
	$(orfs_2_0) synth

# Clock tree and global route: release 1.2's settings with the derivative's
# fixes, the chains ordered by place within their hold budget and every
# hold cell shrunk on fresh slacks. The setup repair aims at 80 ps, since in
# the trial of release 1.2's RTL the hold repair after it took the global
# route's setup from 60 to 31 ps, and the routed aim is 30 ps.
#
# The tree's last level above the leaf buffers is split where its flops lie
# more than 20 ps after the median flop: on the grade's first tree two nets
# at the north edge, with 14 leaf buffers each, put their flops up to 42 ps
# after it and the clk skew at 79 ps by the clock check's count.
settings_2_0_4_1_cts := CLOCK_TREE_SCRIPTS="flow/clock_balance.tcl flow/clock_split.tcl flow/clock_schedule.tcl flow/scan_restitch.tcl" \
  CLOCK_SPLIT_LATE=20 MACRO_CLOCK_ADVANCE=20 CLOCK_SCHEDULE_STEPS=1 HOLD_MARGINS_CTS="macro 15 data 15 scan 15" \
  SETUP_MARGIN=80 SCAN_LEAF_TOLERANCE=1 SCAN_LINK_SLACK=18 HOLD_SHRINK_FRESH=1
stamp_extra_2_0_4_1_cts := $(stamp_extra_1_2_4_1_cts) flow/clock_split.tcl

settings_2_0_5_1_global_route := $(release_1_2_global_route) SETUP_MARGIN=80 HOLD_SHRINK_FRESH=1
stamp_extra_2_0_5_1_global_route := $(stamp_extra_1_2_5_1_global_route)

# routed ECO: slew and load repaired on the extracted wires, and the clock
# wires laid again under their rule, as in the derivative
settings_2_0_5_3_eco := $(release_1_2_eco) ECO_REPAIR_DESIGN=1 ECO_CLOCK_RULE=keep HOLD_SHRINK_FRESH=1
stamp_extra_2_0_5_3_eco := $(stamp_extra_1_2_5_3_eco)

# Leakage recovery at the grade's period: SLVT logic cells with more than
# 20% of the period of setup slack at SS go to LVT, as release 1.2's 200 ps
# at 1.0 GHz. Setup at SS must stay at 15 ps or more: the routed ECO of the
# layout with the retimed resets left +20 ps on the route's extraction
# before any swap, under the grade's aim of 30 ps, so the floor guards the
# swap alone.
settings_2_0_5_3_leakage := LEAKAGE_SLACK_THRESHOLD=167 LEAKAGE_SETUP_FLOOR=15

previous_2_0_2_1_floorplan := $(synth_2_0_dir)/1_synth.odb
$(foreach n,$(shell seq 2 $(words $(stage_names))),$(eval previous_2_0_$(word $(n),$(stage_names)) := $(flow_2_0_dir)/$(word $(shell expr $(n) - 1),$(stage_names)).odb))

previous_2_0_5_4_fill := $(flow_2_0_dir)/5_3_slew.odb
$(eval $(call layout_stage,$(flow_2_0_dir),5_3_leakage,leakage_recovery,$(flow_2_0_dir)/5_3_eco.odb,2_0_5_3_leakage,FLOW_DIR=$(flow_2_0_dir) STAGE_INPUT=$(flow_2_0_dir)/5_3_eco.odb $(grade_env) $(settings_2_0_5_3_leakage)))

# slew on the final wires, as in the derivative
slew_2_0_settings := FLOW_DIR=$(flow_2_0_dir) STAGE_INPUT=$(flow_2_0_dir)/5_3_leakage.odb $(grade_env) SLEW_MARGIN=10
$(eval $(call stamp,2_0_5_3_slew,$(flow_2_0_dir)/5_3_leakage.odb flow/slew_repair.tcl $(setup_files) flow/corners.tcl,$(slew_2_0_settings)))
$(flow_2_0_dir)/5_3_slew.odb: $(stamp_dir)/2_0_5_3_slew.sha
	$(slew_2_0_settings) SLEW_STEP=extract $(openroad_run) flow/slew_repair.tcl > $(flow_2_0_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_2_0_dir)/logs/5_3_slew.log; false; }
	$(slew_2_0_settings) SLEW_STEP=swap $(openroad_run) flow/slew_repair.tcl >> $(flow_2_0_dir)/logs/5_3_slew.log 2>&1 \
	  || { tail -5 $(flow_2_0_dir)/logs/5_3_slew.log; false; }

$(foreach n,$(shell seq 1 $(words $(stage_names))),$(eval $(call layout_stage,$(flow_2_0_dir),$(word $(n),$(stage_names)),$(word $(n),$(stage_scripts)),$(previous_2_0_$(word $(n),$(stage_names))),2_0_$(word $(n),$(stage_names)),FLOW_DIR=$(flow_2_0_dir) STAGE_INPUT=$(previous_2_0_$(word $(n),$(stage_names))) $(grade_env) $(settings_2_0_$(word $(n),$(stage_names))))))
$(eval $(call final_outputs,$(flow_2_0_dir),2_0_))

# endpoints of the placed trial below the grade's aim
$(flow_2_0_dir)/reports/3_2_place_endpoints.txt: $(flow_2_0_dir)/3_2_place.odb scripts/placed_endpoints.tcl
	CHECK_DATABASE=$< ENDPOINT_SLACK=40 GATE_ADVANCE=120 $(grade_env) openroad -threads 4 -exit -no_init scripts/placed_endpoints.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; false; }
	mv $(flow_2_0_dir)/reports/placed_endpoints.txt $@

.PHONY: synth_2_0 floorplan_2_0 place_2_0 trial_2_0 clock_tree_2_0 global_route_2_0 route_2_0 final_2_0
synth_2_0: $(synth_2_0_dir)/1_synth.odb
floorplan_2_0: $(flow_2_0_dir)/2_6_scan.odb
place_2_0: $(flow_2_0_dir)/3_2_place.odb
trial_2_0: $(flow_2_0_dir)/reports/3_2_place_endpoints.txt
clock_tree_2_0: $(flow_2_0_dir)/4_1_cts.odb
global_route_2_0: $(flow_2_0_dir)/5_1_global_route.odb
route_2_0: $(flow_2_0_dir)/5_2_route.odb
final_2_0: $(flow_2_0_dir)/6_final.odb $(flow_2_0_dir)/6_final.gds $(flow_2_0_dir)/6_final_overview.png

# the floorplan check on the grade's placement, with release 1.2's outline
.PHONY: check-floorplan-2.0
check-floorplan-2.0: $(flow_2_0_dir)/3_1_global_place.odb
	CHECK_DATABASE=$< CHECK_SYNTHESIS=$(synth_2_0_dir)/1_synth.odb $(grade_env) openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl
