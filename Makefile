.DEFAULT_GOAL := ci
SHELL := /bin/bash

config := signoff/peace_lpe.toml
signoff_dir := build/signoff

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: cases bench mutants early check-floorplan check-supplies-fault bench-6 early-6 bench-2.0 mutants-2.0 early-2.0 ci \
        signoff signoff-6 clean

# test cases from the reference model
cases:
	python3 model/make_cases.py
	python3 model/make_cases.py --engines 6 --out tests/cases/engines_6

# sign-off groups that need only the sources
bench:
	signoff run $(config) --only lock,design,bench,faults --out $(signoff_dir)/bench

mutants:
	signoff run $(config) --only mutants,coverage -j 6 --out $(signoff_dir)/mutants

# constraints and taps on the globally placed database
early: $(flow_dir)/3_1_global_place.odb
	signoff run $(config) --early $(flow_dir)/3_1_global_place.odb --out $(signoff_dir)/early

check-floorplan: $(flow_dir)/3_1_global_place.odb
	openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl

# the supply gate of the flow must stop on a loose supply pin
check-supplies-fault: $(flow_dir)/3_1_global_place.odb
	openroad -threads 4 -exit -no_init tests/check_supplies/loose_pin.tcl

# the six-engine derivative's sources, constraints and floorplan
config_6 := signoff/peace_lpe6.toml

bench-6:
	signoff run $(config_6) --only lock,design,bench,faults --out $(signoff_dir)/bench_6

early-6: $(synth_6_dir)/1_synth.odb
	signoff run $(config_6) --early $(synth_6_dir)/1_2_yosys.v --out $(signoff_dir)/early_6

# the 1.2 GHz grade's sources, constraints and floorplan
config_2_0 := signoff/peace_lpe_1200mhz.toml

bench-2.0:
	signoff run $(config_2_0) --only lock,design,bench,faults --out $(signoff_dir)/bench_2_0

mutants-2.0:
	signoff run $(config_2_0) --only mutants,coverage -j 6 --out $(signoff_dir)/mutants_2_0

early-2.0: $(synth_2_0_dir)/1_synth.odb
	signoff run $(config_2_0) --early $(synth_2_0_dir)/1_2_yosys.v --out $(signoff_dir)/early_2_0

# what CI runs on every landing
ci: bench mutants early check-floorplan check-floorplan-fault check-supplies-fault bench-6 early-6 check-floorplan-6 \
    bench-2.0 mutants-2.0 early-2.0 check-floorplan-2.0 reset-straddle reset-straddle-fault payload-copy payload-copy-fault

# The whole sign-off, on a layout rebuilt from the committed sources. Set
# signoff_flags=--record to write the run's figures to runs/signoff.csv.
# release=2.0, the default, signs off the 1.2 GHz grade. release=1.2, 1.1
# and 1.0 sign off the earlier releases with their own views, kept under
# releases/, and their own RTL.
signoff_flags ?=
release ?= 2.0
release_config_2.0 := signoff/peace_lpe_1200mhz.toml
release_config_1.2 := $(config)
release_config_1.1 := signoff/peace_lpe_1_1.toml
release_config_1.0 := signoff/peace_lpe_1_0.toml
release_out_2.0 := $(signoff_dir)/peace_lpe_1200mhz
release_out_1.2 := $(signoff_dir)/peace_lpe
release_out_1.1 := $(signoff_dir)/peace_lpe_1_1
release_out_1.0 := $(signoff_dir)/peace_lpe_1_0
release_inputs_2.0 := $(synth_2_0_dir)/1_synth.odb $(flow_2_0_dir)/6_final.odb $(flow_2_0_dir)/6_final.gds $(flow_1_2_dir)/6_final.odb
release_inputs_1.2 := $(release_synth_dir)/1_synth.odb $(flow_1_2_dir)/6_final.odb $(flow_1_2_dir)/6_final.gds $(eco_dir)/7_3_final.odb
release_inputs_1.1 := $(release_1_1_synth_dir)/1_synth.odb $(eco_dir)/7_3_final.odb $(eco_dir)/7_3_final.gds
release_inputs_1.0 := $(synth_dir)/1_synth.odb $(flow_dir)/6_final.odb $(flow_dir)/6_final.gds
release_views_1.2 := views_dir=build/views_1_2 view_db=$(flow_1_2_dir)/6_final.odb view_env=
release_views_1.1 := views_dir=build/views_1_1 view_db=$(eco_dir)/7_3_final.odb view_env=
release_views_1.0 := views_dir=build/views_1_0 view_db=$(flow_dir)/6_final.odb view_env=
ifeq ($(release_config_$(release)),)
$(error release must be 2.0, 1.2, 1.1 or 1.0)
endif

# The hand-off views are built first, since the run holds the committed ones
# to them. Their standalone SDC check can then compare only with the block's
# own timing, and `make views` afterwards compares it with this run too.
signoff: $(release_inputs_$(release))
	$(MAKE) --no-print-directory -j 3 views view_signoff= $(release_views_$(release))
	signoff run $(release_config_$(release)) -j 8 $(signoff_flags) --out $(release_out_$(release))

# The six-engine derivative's whole sign-off, on its layout rebuilt from the
# committed sources, with its hand-off views built first.
signoff-6: $(synth_6_dir)/1_synth.odb $(flow_6_dir)/6_final.odb $(flow_6_dir)/6_final.gds
	$(MAKE) --no-print-directory -j 3 views-6 view_6_signoff=
	signoff run $(config_6) -j 8 $(signoff_flags) --out $(signoff_dir)/peace_lpe6

clean:
	rm -rf build/*
