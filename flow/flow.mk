# included by the top Makefile, run from the project root

flow_dir := build/flow
stamp_dir := $(flow_dir)/stamps
synth_dir := $(flow_dir)/results/asap7/peace_lpe/base
openroad_run := openroad -threads 8 -exit -no_init

# The platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin and is barred so that every flop maps
# to DFFHQN.
orfs_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk DONT_USE_CELLS="$(orfs_dont_use)"

# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, so a stage reruns on a change of content, never of date.
define stamp
$(stamp_dir)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

rtl_files := $(sort $(wildcard rtl/*.sv))
sdc_files := $(wildcard constraints/*.sdc)
setup_files := flow/setup.tcl flow/stage_paths.tcl flow/outline.tcl flow/synchronizers.tcl flow/reserved_tracks.tcl flow/layout_picture.tcl $(sdc_files)

# synthesis
# The released designs are synthesised from the RTL of their releases.
# Release 1.2's RTL, which the derivative shares, is that of rtl/ with the
# files that the 1.2 GHz grade changed taken from releases/1.2, in the same
# order. Release 1.1's is release 1.2's before the reset mend, with the files
# that the mend changed taken from releases/1.1. Release 1.0's layout is the
# base that release 1.1 changes by ECO, and it also takes from releases/1.0
# the one file that release 1.1 changed.
release_rtl_files := $(foreach file,$(rtl_files),$(or $(wildcard releases/1.2/$(notdir $(file))),$(file)))
release_1_1_rtl_files := $(foreach file,$(release_rtl_files),$(or $(wildcard releases/1.1/$(notdir $(file))),$(file)))
base_rtl_files := $(patsubst rtl/lpe_command.sv,releases/1.0/lpe_command.sv,$(release_1_1_rtl_files))

# Yosys writes each source's path, relative to the working directory, into
# the netlist's src attributes. A released design is therefore synthesised
# in a folder of its own under build/sources, which holds copies of its
# files under the paths of its release (rtl/ and releases/1.0), so that its
# netlist stays byte for byte that of its release. Copies, since the paths of
# links are resolved. The constraints are linked for the SDC's own source.
release_sources = build/sources/$(1)
define stage_release_sources
	rm -rf $(call release_sources,$(1))
	mkdir -p $(call release_sources,$(1))/rtl $(call release_sources,$(1))/releases/1.0
	cp $(2) $(call release_sources,$(1))/rtl/
	cp releases/1.0/lpe_command.sv $(call release_sources,$(1))/releases/1.0/
	ln -s $(abspath constraints) $(call release_sources,$(1))/constraints
endef
release_orfs = $(MAKE) --no-print-directory -C $(call release_sources,$(1)) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
  DONT_USE_CELLS="$(orfs_dont_use)" FLOW_VARIANT=$(1) VERILOG_FILES="$(addprefix $(abspath $(call release_sources,$(1)))/,$(2))"
staged_release_files := $(addprefix rtl/,$(notdir $(rtl_files)))
staged_base_files := $(patsubst rtl/lpe_command.sv,releases/1.0/lpe_command.sv,$(staged_release_files))

$(eval $(call stamp,synth,$(base_rtl_files) flow/config.mk $(sdc_files),$(orfs_dont_use)))
$(synth_dir)/1_synth.odb: $(stamp_dir)/synth.sha
	$(call stage_release_sources,base,$(release_1_1_rtl_files))
	$(call release_orfs,base,$(staged_base_files)) clean_synth
	$(call release_orfs,base,$(staged_base_files)) synth

# Release 1.1's RTL synthesised alone, which the ECO'd netlist of release 1.1
# is proved equal to.
release_1_1_synth_dir := $(flow_dir)/results/asap7/peace_lpe/release_1_1
$(eval $(call stamp,synth_1_1,$(release_1_1_rtl_files) flow/config.mk $(sdc_files),$(orfs_dont_use)))
$(release_1_1_synth_dir)/1_synth.odb: $(stamp_dir)/synth_1_1.sha
	$(call stage_release_sources,release_1_1,$(release_1_1_rtl_files))
	$(call release_orfs,release_1_1,$(staged_release_files)) clean_synth
	$(call release_orfs,release_1_1,$(staged_release_files)) synth

# Release 1.2's RTL, which release 1.2 lays out anew.
release_synth_dir := $(flow_dir)/results/asap7/peace_lpe/release_1_2
$(eval $(call stamp,synth_1_2,$(release_rtl_files) flow/config.mk $(sdc_files),$(orfs_dont_use)))
$(release_synth_dir)/1_synth.odb: $(stamp_dir)/synth_1_2.sha
	$(call stage_release_sources,release_1_2,$(release_rtl_files))
	$(call release_orfs,release_1_2,$(staged_release_files)) clean_synth
	$(call release_orfs,release_1_2,$(staged_release_files)) synth

# The six-engine derivative, synthesised from release 1.2's RTL with the
# engine count given as a define.
synth_6_dir := $(flow_dir)/results/asap7/peace_lpe/engines_6
$(eval $(call stamp,synth_6,$(release_rtl_files) flow/config.mk $(sdc_files),$(orfs_dont_use) ENGINE_COUNT=6))
$(synth_6_dir)/1_synth.odb: $(stamp_dir)/synth_6.sha
	$(call stage_release_sources,engines_6,$(release_rtl_files))
	$(call release_orfs,engines_6,$(staged_release_files)) ENGINE_COUNT=6 clean_synth
	$(call release_orfs,engines_6,$(staged_release_files)) ENGINE_COUNT=6 synth

# own stages, each reading the database before it
stage_names := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_power 2_6_scan 3_1_global_place 3_2_place \
               3_3_scan_stitch 4_1_cts 5_1_global_route 5_2_route 5_3_eco 5_4_fill 6_final
stage_scripts := floorplan macros pins taps power scan_swap global_place place \
                 scan_stitch clock_tree global_route detail_route eco fill final
previous_2_1_floorplan := $(synth_dir)/1_synth.odb
$(foreach n,$(shell seq 2 $(words $(stage_names))),$(eval previous_$(word $(n),$(stage_names)) := $(flow_dir)/$(word $(shell expr $(n) - 1),$(stage_names)).odb))

# The congestion map is read from the global router through the GUI's heat
# map, which holds data only in a GUI session, so that stage runs in one
# without a display.
runner_5_1_global_route := QT_QPA_PLATFORM=offscreen openroad -gui -threads 8 -exit -no_init

# the stages after placement time both corners
$(foreach n,4_1_cts 5_1_global_route 5_2_route 5_3_eco 6_final,$(eval extra_$(n) := flow/corners.tcl))

# A stage of a layout folder: folder, stage, script, input, stamp name, and
# the environment that the script reads.
define layout_stage
$(call stamp,$(5),$(4) flow/$(3).tcl $(setup_files) $(extra_$(2)) $(stamp_extra_$(5)),$(6))
$(1)/$(2).odb: $(stamp_dir)/$(5).sha
	@mkdir -p $(1)/logs $(1)/reports
	$(6) $(or $(runner_$(2)),$(openroad_run)) flow/$(3).tcl > $(1)/logs/$(2).log 2>&1 || { tail -5 $(1)/logs/$(2).log; false; }
endef
$(foreach n,$(shell seq 1 $(words $(stage_names))),$(eval $(call layout_stage,$(flow_dir),$(word $(n),$(stage_names)),$(word $(n),$(stage_scripts)),$(previous_$(word $(n),$(stage_names))),$(word $(n),$(stage_names)),)))

# The layout is streamed by KLayout from the final DEF, with the platform's
# layer map and the cells kept as instances. The overview picture for the
# README is drawn from the final database by KLayout's renderer inside
# OpenROAD's Python.
define final_outputs
# The final stage writes its DEF, SPEF and netlist beside the database.
$(1)/6_final.def $(1)/6_final.spef $(1)/6_final.v: $(1)/6_final.odb ;

$(call stamp,$(2)6_final_gds,$(1)/6_final.odb flow/stream_gds.py,)
$(1)/6_final.gds: $(stamp_dir)/$(2)6_final_gds.sha
	$(PYTHON_EXE) flow/stream_gds.py $(1)/6_final.def $$@ > $(1)/logs/6_final_gds.log 2>&1 || { tail -5 $(1)/logs/6_final_gds.log; false; }

$(call stamp,$(2)6_final_overview,$(1)/6_final.odb flow/overview_picture.py flow/reserved_tracks.tcl,)
$(1)/6_final_overview.png: $(stamp_dir)/$(2)6_final_overview.sha
	openroad -python -threads 4 -exit flow/overview_picture.py $(1)/6_final.odb $$@ > $(1)/logs/6_final_overview.log 2>&1 \
	  || { tail -5 $(1)/logs/6_final_overview.log; false; }
endef
$(eval $(call final_outputs,$(flow_dir),))

.PHONY: synth floorplan global_place place scan clock_tree global_route route eco final FORCE
synth: $(synth_dir)/1_synth.odb
floorplan: $(flow_dir)/2_6_scan.odb
global_place: $(flow_dir)/3_1_global_place.odb
place: $(flow_dir)/3_2_place.odb
scan: $(flow_dir)/3_3_scan_stitch.odb
clock_tree: $(flow_dir)/4_1_cts.odb
global_route: $(flow_dir)/5_1_global_route.odb
route: $(flow_dir)/5_2_route.odb
eco: $(flow_dir)/5_3_eco.odb
final: $(flow_dir)/6_final.odb $(flow_dir)/6_final.gds $(flow_dir)/6_final_overview.png
FORCE:

include flow/release_1_2.mk
include flow/peace_lpe6.mk
include flow/peace_lpe_1200mhz.mk

# The floorplan check must fail on a database with one macro turned away
# from its logic, and on one with a narrow gap opened between lane columns.
.PHONY: check-floorplan-fault
check-floorplan-fault: $(flow_dir)/3_1_global_place.odb
	openroad -exit -no_init tests/check_floorplan/rotate_macro.tcl > $(flow_dir)/logs/check_rotated_macro.log 2>&1
	if CHECK_DATABASE=$(flow_dir)/check/rotated_macro.odb openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl \
	    > $(flow_dir)/check/rotated_macro.txt 2>&1; then echo "check_floorplan passed a rotated macro"; false; fi
	grep -q "^FAIL  macros" $(flow_dir)/check/rotated_macro.txt
	grep "^FAIL" -A1 $(flow_dir)/check/rotated_macro.txt
	FAULT_INPUT=$< FAULT_OUTPUT=$(flow_dir)/check/open_gap.odb openroad -exit -no_init tests/check_floorplan/open_gap.tcl \
	  > $(flow_dir)/logs/check_open_gap.log 2>&1
	if CHECK_DATABASE=$(flow_dir)/check/open_gap.odb openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl \
	    > $(flow_dir)/check/open_gap.txt 2>&1; then echo "check_floorplan passed a gap between lane columns"; false; fi
	grep -q "^FAIL  history-gaps" $(flow_dir)/check/open_gap.txt
	grep "^FAIL  history-gaps" -A1 $(flow_dir)/check/open_gap.txt

# Release 1.1 is an ECO on release 1.0's final database. eco_change names the
# change: record, the record read of release 1.1, or hold_margin, a hold
# repair to eco_hold_margin ps at FF that tests the ECO stages.
eco_change ?= record
eco_hold_margin ?= 15
eco_dir := $(flow_dir)/eco_$(eco_change)
eco_env := ECO_CHANGE=$(eco_change) ECO_DIR=$(eco_dir) ECO_HOLD_MARGIN=$(eco_hold_margin)

$(eval $(call stamp,7_1_edit_$(eco_change),$(flow_dir)/6_final.odb $(flow_dir)/6_final.spef flow/eco_edit.tcl $(setup_files) flow/corners.tcl,$(eco_env)))
$(eco_dir)/7_1_edit.odb: $(stamp_dir)/7_1_edit_$(eco_change).sha
	@mkdir -p $(eco_dir)/logs $(eco_dir)/reports
	$(eco_env) $(openroad_run) flow/eco_edit.tcl > $(eco_dir)/logs/7_1_edit.log 2>&1 || { tail -5 $(eco_dir)/logs/7_1_edit.log; false; }

$(eval $(call stamp,7_2_route_$(eco_change),$(eco_dir)/7_1_edit.odb flow/eco_route.tcl $(setup_files) flow/corners.tcl,$(eco_env)))
$(eco_dir)/7_2_route.odb: $(stamp_dir)/7_2_route_$(eco_change).sha
	$(eco_env) $(openroad_run) flow/eco_route.tcl > $(eco_dir)/logs/7_2_route.log 2>&1 || { tail -5 $(eco_dir)/logs/7_2_route.log; false; }

$(eval $(call stamp,7_3_final_$(eco_change),$(eco_dir)/7_2_route.odb flow/final.tcl $(setup_files) flow/corners.tcl,$(eco_env)))
$(eco_dir)/7_3_final.odb: $(stamp_dir)/7_3_final_$(eco_change).sha
	FINAL_INPUT=$(eco_dir)/7_2_route.odb FINAL_OUTPUT=$(eco_dir)/7_3_final $(openroad_run) flow/final.tcl > $(eco_dir)/logs/7_3_final.log 2>&1 \
	  || { tail -5 $(eco_dir)/logs/7_3_final.log; false; }

$(eval $(call stamp,7_3_final_gds_$(eco_change),$(eco_dir)/7_3_final.odb flow/stream_gds.py,))
$(eco_dir)/7_3_final.gds: $(stamp_dir)/7_3_final_gds_$(eco_change).sha
	$(PYTHON_EXE) flow/stream_gds.py $(eco_dir)/7_3_final.def $@ > $(eco_dir)/logs/7_3_final_gds.log 2>&1 || { tail -5 $(eco_dir)/logs/7_3_final_gds.log; false; }

$(eval $(call stamp,7_3_final_overview_$(eco_change),$(eco_dir)/7_3_final.odb flow/overview_picture.py flow/reserved_tracks.tcl,))
$(eco_dir)/7_3_final_overview.png: $(stamp_dir)/7_3_final_overview_$(eco_change).sha
	openroad -python -threads 4 -exit flow/overview_picture.py $(eco_dir)/7_3_final.odb $@ > $(eco_dir)/logs/7_3_final_overview.log 2>&1 \
	  || { tail -5 $(eco_dir)/logs/7_3_final_overview.log; false; }

# the ECO's patch, drawn from the GDS around the cells that it added
$(eco_dir)/7_3_final_patch.png: $(eco_dir)/7_3_final.gds flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py $< $(eco_dir)/reports/7_1_edit.rpt $@ > $(eco_dir)/logs/7_3_final_patch.log 2>&1 \
	  || { tail -5 $(eco_dir)/logs/7_3_final_patch.log; false; }

.PHONY: eco_edit eco_route eco_final
eco_edit: $(eco_dir)/7_1_edit.odb
eco_route: $(eco_dir)/7_2_route.odb
eco_final: $(eco_dir)/7_3_final.odb $(eco_dir)/7_3_final.gds $(eco_dir)/7_3_final_overview.png $(eco_dir)/7_3_final_patch.png \
           $(release_1_1_synth_dir)/1_synth.odb

