# included by the top Makefile, run from the project root

# The views are written from the final database and the netlist and SPEF
# that the final stage writes beside it. Each can be set on make's command
# line to write them from another routed database.
views_dir ?= build/views
view_db ?= $(flow_dir)/6_final.odb
view_netlist ?= $(basename $(view_db)).v
view_spef ?= $(basename $(view_db)).spef
view_openroad := openroad -threads 4 -exit -no_init
view_logs := $(views_dir)/logs

view_files := $(addprefix $(views_dir)/,peace_lpe.lef peace_lpe_slow.lib peace_lpe_fast.lib peace_lpe.spef peace_lpe.v \
                peace_lpe_clock_arrival.txt constraints/peace_lpe_func.sdc constraints/peace_lpe_shift.sdc \
                constraints/peace_lpe_common.sdc)

.PHONY: views views-fault
views: $(view_files)
	@$(PYTHON_EXE) scripts/check_abstract_tracks.py $(views_dir)/peace_lpe.lef
	@$(PYTHON_EXE) scripts/check_timing_views.py $(views_dir)/peace_lpe_slow.lib $(views_dir)/peace_lpe_fast.lib

# The abstract is kept only once the check has found the reserved tracks free.
$(views_dir)/peace_lpe.lef: $(view_db) flow/view_abstract.tcl flow/reserved_tracks.tcl scripts/check_abstract_tracks.py
	@mkdir -p $(view_logs)
	VIEW_DATABASE=$(view_db) VIEW_ABSTRACT=$@.unchecked $(view_openroad) flow/view_abstract.tcl > $(view_logs)/abstract.log 2>&1 \
	  || { tail -5 $(view_logs)/abstract.log; false; }
	$(PYTHON_EXE) scripts/check_abstract_tracks.py $@.unchecked > $(view_logs)/abstract_tracks.log 2>&1 \
	  || { cat $(view_logs)/abstract_tracks.log; false; }
	mv $@.unchecked $@

# one corner a session, so that the fast model carries no slow delay
$(views_dir)/peace_lpe_%.lib: $(views_dir)/peace_lpe.spef $(view_db) flow/view_timing.tcl flow/corner_libraries.tcl $(sdc_files)
	@mkdir -p $(view_logs)
	VIEW_CORNER=$* VIEW_DATABASE=$(view_db) VIEW_SPEF=$< VIEW_LIBERTY=$@ $(view_openroad) flow/view_timing.tcl \
	  > $(view_logs)/timing_$*.log 2>&1 || { tail -5 $(view_logs)/timing_$*.log; false; }

# The kit has one set of extraction rules, so one SPEF serves both corners.
$(views_dir)/peace_lpe.spef: $(view_db)
	@mkdir -p $(@D)
	cp $(view_spef) $@

$(views_dir)/peace_lpe.v: $(view_db)
	@mkdir -p $(@D)
	cp $(view_netlist) $@

# The constraints are the committed files, since write_sdc drops the -probe
# of a set_max_delay. The modes source the common file by its path from the
# project root, which the folder keeps.
$(views_dir)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(views_dir)/peace_lpe_clock_arrival.txt: $(views_dir)/peace_lpe.spef $(view_db) scripts/clock_arrival_report.tcl scripts/check_views.tcl \
                                          $(sdc_files)
	@mkdir -p $(view_logs)
	CHECK_DATABASE=$(view_db) CHECK_SPEF=$< CLOCK_ARRIVAL_REPORT=$@ $(view_openroad) scripts/clock_arrival_report.tcl \
	  > $(view_logs)/clock_arrival.log 2>&1 || { cat $(view_logs)/clock_arrival.log; rm -f $@; false; }

# The abstract check must fail on an abstract that keeps the obstructions
# over the reserved tracks, and the model check on a fast model written with
# both corners loaded.
views-fault: $(view_db) $(views_dir)/peace_lpe.spef $(views_dir)/peace_lpe_slow.lib
	@mkdir -p $(fault_dir)
	FAULT_INPUT=$(view_db) FAULT_OUTPUT=$(fault_dir)/kept_obstructions.lef $(view_openroad) tests/check_abstract/keep_obstructions.tcl \
	  > $(fault_dir)/kept_obstructions.make.log 2>&1
	$(call expect_failure,kept_obstructions,$(PYTHON_EXE) scripts/check_abstract_tracks.py $(fault_dir)/kept_obstructions.lef,^FAIL  reserved-m7)
	FAULT_INPUT=$(view_db) FAULT_SPEF=$(views_dir)/peace_lpe.spef FAULT_OUTPUT=$(fault_dir)/both_corners_fast.lib $(view_openroad) \
	  tests/check_timing_views/both_corners.tcl > $(fault_dir)/both_corners.make.log 2>&1
	$(call expect_failure,both_corners,$(PYTHON_EXE) scripts/check_timing_views.py $(views_dir)/peace_lpe_slow.lib \
	  $(fault_dir)/both_corners_fast.lib,^FAIL  corners)
