# included by the top Makefile, run from the project root

# The views are written from the final database and the GDS, netlist and SPEF
# that the final stage writes beside it, of the newest release by default.
# Each can be set on make's command line to write them from another routed
# database, with view_env giving the constraints of that design's stages
# (empty for the designs at 1.0 GHz). The standalone SDC check compares its
# port slacks with the sign-off run of the same netlist, and with
# view_signoff left empty, with the block's own session alone.
views_dir ?= build/views
view_db ?= $(flow_2_0_dir)/6_final.odb
view_env ?= $(grade_env)
view_gds ?= $(basename $(view_db)).gds
view_netlist ?= $(basename $(view_db)).v
view_spef ?= $(basename $(view_db)).spef
view_signoff ?= $(signoff_dir)/peace_lpe_1200mhz
views_commit_dir ?= views
view_outline ?= flow/outline.tcl
view_openroad := $(view_env) openroad -threads 4 -exit -no_init
view_logs := $(views_dir)/logs

standalone_sdc := $(foreach mode,func shift,$(foreach corner,slow fast,$(views_dir)/peace_lpe_$(mode)_$(corner).sdc))
text_views := $(addprefix $(views_dir)/,peace_lpe.lef peace_lpe_slow.lib peace_lpe_fast.lib peace_lpe_clock_arrival.txt) \
              $(standalone_sdc)
view_files := $(text_views) $(addprefix $(views_dir)/,peace_lpe.gds peace_lpe.spef peace_lpe.v)
# The standalone SDC check compares with the sign-off run where one is named,
# and its log is named apart, so that naming the run later checks again.
standalone_log := $(view_logs)/standalone_sdc$(if $(view_signoff),_signoff).log
view_checks := $(addprefix $(view_logs)/,reserved_tracks.log abstract_tracks.log timing_views.log clock_arrival.log) \
               $(standalone_log)

.PHONY: views views-commit views-fault
views: $(view_files) $(view_checks)
	@grep -h -E '^(pass|note) ' $(view_checks)

# the small text views, committed beside the sources
views-commit: views
	@mkdir -p $(views_commit_dir)
	cp $(text_views) $(views_commit_dir)/

# A check's log is kept only when the check passes, so that a view counts as
# checked once its log exists.
define view_check
	@mkdir -p $(view_logs)
	@$(1) > $@.run 2>&1 || { grep -E '^(FAIL|        )' $@.run || tail -5 $@.run; false; }
	@mv $@.run $@
endef

$(views_dir)/peace_lpe.gds: $(view_db)
	@mkdir -p $(@D)
	cp $(view_gds) $@

$(view_logs)/reserved_tracks.log: $(views_dir)/peace_lpe.gds scripts/check_reserved_tracks.py
	$(call view_check,OUTLINE=$(view_outline) $(PYTHON_EXE) scripts/check_reserved_tracks.py $<)

# The abstract is kept only once the check has found the reserved tracks free.
$(views_dir)/peace_lpe.lef: $(view_db) flow/view_abstract.tcl flow/reserved_tracks.tcl scripts/check_abstract_tracks.py
	@mkdir -p $(view_logs)
	VIEW_DATABASE=$(view_db) VIEW_ABSTRACT=$@.unchecked $(view_openroad) flow/view_abstract.tcl > $(view_logs)/abstract.log 2>&1 \
	  || { tail -5 $(view_logs)/abstract.log; false; }
	OUTLINE=$(view_outline) $(PYTHON_EXE) scripts/check_abstract_tracks.py $@.unchecked > $(view_logs)/abstract_tracks.log 2>&1 \
	  || { cat $(view_logs)/abstract_tracks.log; false; }
	mv $@.unchecked $@

$(view_logs)/abstract_tracks.log: $(views_dir)/peace_lpe.lef

# one corner a session, so that the fast model carries no slow delay
$(views_dir)/peace_lpe_%.lib: $(views_dir)/peace_lpe.spef $(view_db) flow/view_timing.tcl flow/corner_libraries.tcl $(sdc_files)
	@mkdir -p $(view_logs)
	VIEW_CORNER=$* VIEW_DATABASE=$(view_db) VIEW_SPEF=$< VIEW_LIBERTY=$@ $(view_openroad) flow/view_timing.tcl \
	  > $(view_logs)/timing_$*.log 2>&1 || { tail -5 $(view_logs)/timing_$*.log; false; }

# the block's own timing of the models' arcs, for their check
$(view_logs)/block_arcs_%.txt: $(views_dir)/peace_lpe.spef $(view_db) scripts/block_arc_timing.tcl flow/corner_libraries.tcl $(sdc_files)
	@mkdir -p $(view_logs)
	VIEW_CORNER=$* VIEW_DATABASE=$(view_db) VIEW_SPEF=$< BLOCK_ARCS=$@ $(view_openroad) scripts/block_arc_timing.tcl \
	  > $(view_logs)/block_arcs_$*.log 2>&1 || { tail -5 $(view_logs)/block_arcs_$*.log; false; }

block_arcs := $(view_logs)/block_arcs_slow.txt $(view_logs)/block_arcs_fast.txt

$(view_logs)/timing_views.log: $(views_dir)/peace_lpe_slow.lib $(views_dir)/peace_lpe_fast.lib $(block_arcs) scripts/check_timing_views.py
	$(call view_check,$(PYTHON_EXE) scripts/check_timing_views.py $(views_dir)/peace_lpe_slow.lib $(views_dir)/peace_lpe_fast.lib $(block_arcs))

# The kit has one set of extraction rules, so one SPEF serves both corners.
$(views_dir)/peace_lpe.spef: $(view_db)
	@mkdir -p $(@D)
	cp $(view_spef) $@

$(views_dir)/peace_lpe.v: $(view_db)
	@mkdir -p $(@D)
	cp $(view_netlist) $@

# One session for each mode and corner writes the standalone SDC and, with
# the committed constraints that it resolves, the reference port slacks for
# its check.
$(views_dir)/peace_lpe_%.sdc: $(views_dir)/peace_lpe.spef $(view_db) flow/view_constraints.tcl flow/corner_libraries.tcl $(sdc_files)
	@mkdir -p $(view_logs)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_DATABASE=$(view_db) VIEW_SPEF=$< \
	  VIEW_REFERENCE=$(view_logs)/port_slack_$*.tsv VIEW_SDC=$@.unchecked $(view_openroad) flow/view_constraints.tcl \
	  > $(view_logs)/constraints_$*.log 2>&1 || { tail -5 $(view_logs)/constraints_$*.log; false; }
	mv $@.unchecked $@

standalone_check = CHECK_NETLIST=$(views_dir)/peace_lpe.v CHECK_SPEF=$(views_dir)/peace_lpe.spef CHECK_REFERENCE_DIR=$(view_logs) \
  CHECK_SIGNOFF=$(view_signoff) $(view_env) sta -no_splash -no_init -exit scripts/check_standalone_sdc.tcl

$(standalone_log): $(standalone_sdc) $(views_dir)/peace_lpe.v $(views_dir)/peace_lpe.spef scripts/check_standalone_sdc.tcl \
                                 flow/corner_libraries.tcl
	$(call view_check,CHECK_SDC_DIR=$(views_dir) CHECK_WORK_DIR=$(view_logs) $(standalone_check))

$(views_dir)/peace_lpe_clock_arrival.txt: $(views_dir)/peace_lpe.spef $(view_db) scripts/clock_arrival_report.tcl scripts/check_views.tcl \
                                          $(sdc_files)
	@mkdir -p $(view_logs)
	CHECK_DATABASE=$(view_db) CHECK_SPEF=$< CLOCK_ARRIVAL_REPORT=$@ $(view_openroad) scripts/clock_arrival_report.tcl \
	  > $(view_logs)/clock_arrival.log 2>&1 || { cat $(view_logs)/clock_arrival.log; rm -f $@; false; }

$(view_logs)/clock_arrival.log: $(views_dir)/peace_lpe_clock_arrival.txt

# The abstract check must fail on an abstract that keeps the obstructions
# over the reserved tracks and on one with an implant obstruction, the model
# check on a fast model written with both corners loaded and on one written
# after a timing update, and the standalone SDC check on a clk arrival 20 ps
# late and on a port without its setup budget.
views-fault: $(view_db) $(views_dir)/peace_lpe.spef $(views_dir)/peace_lpe.v $(views_dir)/peace_lpe_slow.lib $(block_arcs) \
             $(views_dir)/peace_lpe_func_slow.sdc $(views_dir)/peace_lpe.lef
	@mkdir -p $(fault_dir)
	FAULT_INPUT=$(view_db) FAULT_OUTPUT=$(fault_dir)/kept_obstructions.lef $(view_openroad) tests/check_abstract/keep_obstructions.tcl \
	  > $(fault_dir)/kept_obstructions.make.log 2>&1
	$(call expect_failure,kept_obstructions,$(PYTHON_EXE) scripts/check_abstract_tracks.py $(fault_dir)/kept_obstructions.lef,^FAIL  reserved-m7)
	FAULT_INPUT=$(view_db) FAULT_SPEF=$(views_dir)/peace_lpe.spef FAULT_OUTPUT=$(fault_dir)/both_corners_fast.lib $(view_openroad) \
	  tests/check_timing_views/both_corners.tcl > $(fault_dir)/both_corners.make.log 2>&1
	$(call expect_failure,both_corners,$(PYTHON_EXE) scripts/check_timing_views.py $(views_dir)/peace_lpe_slow.lib \
	  $(fault_dir)/both_corners_fast.lib $(block_arcs),^FAIL  corners)
	FAULT_INPUT=$(view_db) FAULT_SPEF=$(views_dir)/peace_lpe.spef FAULT_OUTPUT=$(fault_dir)/timed_before_writing_fast.lib $(view_openroad) \
	  tests/check_timing_views/timed_before_writing.tcl > $(fault_dir)/timed_before_writing.make.log 2>&1
	$(call expect_failure,timed_before_writing,$(PYTHON_EXE) scripts/check_timing_views.py $(views_dir)/peace_lpe_slow.lib \
	  $(fault_dir)/timed_before_writing_fast.lib $(block_arcs),^FAIL  arcs-fast)
	FAULT_INPUT=$(views_dir)/peace_lpe.lef FAULT_OUTPUT=$(fault_dir)/implant_obstruction.lef $(view_openroad) \
	  tests/check_abstract/add_implant_obstruction.tcl > $(fault_dir)/implant_obstruction.make.log 2>&1
	$(call expect_failure,implant_obstruction,$(PYTHON_EXE) scripts/check_abstract_tracks.py $(fault_dir)/implant_obstruction.lef,^FAIL  obs-layers)
	@mkdir -p $(fault_dir)/late_arrival $(fault_dir)/dropped_delay
	$(PYTHON_EXE) tests/check_standalone_sdc/bad_constraints.py late_arrival $(views_dir)/peace_lpe_func_slow.sdc \
	  $(fault_dir)/late_arrival/peace_lpe_func_slow.sdc > $(fault_dir)/late_arrival.make.log 2>&1
	$(call expect_failure,late_arrival,CHECK_SDC_DIR=$(fault_dir)/late_arrival CHECK_MODES=func CHECK_CORNERS=slow \
	  CHECK_WORK_DIR=$(fault_dir)/late_arrival $(standalone_check),^FAIL  ports-func-slow)
	$(PYTHON_EXE) tests/check_standalone_sdc/bad_constraints.py dropped_delay $(views_dir)/peace_lpe_func_slow.sdc \
	  $(fault_dir)/dropped_delay/peace_lpe_func_slow.sdc > $(fault_dir)/dropped_delay.make.log 2>&1
	$(call expect_failure,dropped_delay,CHECK_SDC_DIR=$(fault_dir)/dropped_delay CHECK_MODES=func CHECK_CORNERS=slow \
	  CHECK_WORK_DIR=$(fault_dir)/dropped_delay $(standalone_check),^FAIL  constrained-func-slow)

# six-engine derivative
# Its views are written under the name peace_lpe from its final database, as
# sign-off reads it, and checked as the block's are, in a folder of their
# own. The hand-off copies in views_6_dir/peace_lpe6 carry the name
# peace_lpe6 in each view, so that a library holding both blocks keeps them
# apart, and a check holds each copy to its signed-off view: the name is the
# only difference.
views_6_dir ?= build/views_6
view_6_db ?= $(final_6_db)
view_6_signoff ?= $(signoff_dir)/peace_lpe6
views_6_commit_dir ?= views/peace_lpe6
views_6_settings = views_dir=$(views_6_dir) view_db=$(view_6_db) view_signoff=$(view_6_signoff) view_outline=$(check_6_outline) view_env=

renamed_6_dir = $(views_6_dir)/peace_lpe6
renamed_6 = $(patsubst $(views_dir)/peace_lpe%,$(renamed_6_dir)/peace_lpe6%,$(1))
renamed_6_log = $(renamed_6_dir)/logs/renamed_views.log

.PHONY: views-6 views-6-commit views-6-fault renamed-views-6 renamed-views-6-fault
views-6:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views renamed-views-6 $(views_6_settings)

# the small text views of the hand-off, under the derivative's name
views-6-commit: views-6
	@mkdir -p $(views_6_commit_dir)
	cp $(call renamed_6,$(text_views)) $(views_6_commit_dir)/

# The bad inputs are made from the hand-off copies, in checks_6_dir.
views-6-fault:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) renamed-views-6-fault $(views_6_settings) checks_dir=$(checks_6_dir)

# The targets below run in a make of their own, started by views-6 and
# views-6-fault with views_dir set to views_6_dir.
renamed-views-6: $(call renamed_6,$(view_files)) $(renamed_6_log)
	@grep -h -E '^(pass|note) ' $(renamed_6_log)

$(renamed_6_dir)/peace_lpe6%: $(views_6_dir)/peace_lpe% scripts/rename_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/rename_views.py peace_lpe peace_lpe6 $< $@

# Only views whose own checks passed are handed off.
$(renamed_6_log): $(call renamed_6,$(view_files)) $(view_files) $(view_checks) scripts/check_renamed_views.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/check_renamed_views.py peace_lpe peace_lpe6 $(renamed_6_dir) $(view_files) > $@.run 2>&1 \
	  || { grep -E '^(FAIL|        )' $@.run || tail -5 $@.run; false; }
	@mv $@.run $@

# The rename check must fail on a timing model with one table value changed,
# on an abstract that still names peace_lpe in its END statement and on a
# layout with one shape moved. The reserved-track checks must fail on the
# derivative's layout and abstract held to the other outline.
other_outline = $(if $(filter $(outline_6),$(view_outline)),flow/outline.tcl,$(outline_6))

renamed-views-6-fault: $(call renamed_6,$(view_files)) $(view_files)
	@mkdir -p $(fault_dir)/changed_value $(fault_dir)/kept_name $(fault_dir)/moved_shape
	$(PYTHON_EXE) tests/check_renamed_views/bad_views.py changed_value $(renamed_6_dir)/peace_lpe6_slow.lib \
	  $(fault_dir)/changed_value/peace_lpe6_slow.lib > $(fault_dir)/changed_value.make.log 2>&1
	$(call expect_failure,changed_value,$(PYTHON_EXE) scripts/check_renamed_views.py peace_lpe peace_lpe6 $(fault_dir)/changed_value \
	  $(views_dir)/peace_lpe_slow.lib,^FAIL  text .* differs beyond the name)
	$(PYTHON_EXE) tests/check_renamed_views/bad_views.py kept_name $(renamed_6_dir)/peace_lpe6.lef \
	  $(fault_dir)/kept_name/peace_lpe6.lef > $(fault_dir)/kept_name.make.log 2>&1
	$(call expect_failure,kept_name,$(PYTHON_EXE) scripts/check_renamed_views.py peace_lpe peace_lpe6 $(fault_dir)/kept_name \
	  $(views_dir)/peace_lpe.lef,^FAIL  text .* still names peace_lpe)
	$(PYTHON_EXE) tests/check_renamed_views/bad_views.py moved_shape $(renamed_6_dir)/peace_lpe6.gds \
	  $(fault_dir)/moved_shape/peace_lpe6.gds > $(fault_dir)/moved_shape.make.log 2>&1
	$(call expect_failure,moved_shape,$(PYTHON_EXE) scripts/check_renamed_views.py peace_lpe peace_lpe6 $(fault_dir)/moved_shape \
	  $(views_dir)/peace_lpe.gds,^FAIL  gds .* only in the)
	$(call expect_failure,other_outline_gds,OUTLINE=$(other_outline) $(PYTHON_EXE) scripts/check_reserved_tracks.py \
	  $(views_dir)/peace_lpe.gds,^FAIL  die)
	$(call expect_failure,other_outline_lef,OUTLINE=$(other_outline) $(PYTHON_EXE) scripts/check_abstract_tracks.py \
	  $(views_dir)/peace_lpe.lef,^FAIL  outline)
