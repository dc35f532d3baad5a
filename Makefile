.DEFAULT_GOAL := ci
SHELL := /bin/bash

config := signoff/peace_lpe.toml
signoff_dir := build/signoff

include flow/flow.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: cases bench mutants early check-floorplan check-supplies-fault ci signoff clean

# test cases from the reference model
cases:
	python3 model/make_cases.py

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

# what CI runs on every landing
ci: bench mutants early check-floorplan check-floorplan-fault check-supplies-fault

# The whole sign-off, on a layout rebuilt from the committed sources. Set
# signoff_flags=--record to write the run's figures to runs/signoff.csv.
signoff_flags ?=
# The hand-off views are built first, since the run holds the committed ones
# to them. Their standalone SDC check can then compare only with the block's
# own timing, and `make views` afterwards compares it with this run too.
signoff: $(synth_dir)/1_synth.odb $(flow_dir)/6_final.odb $(flow_dir)/6_final.gds
	$(MAKE) --no-print-directory -j 3 views view_signoff=
	signoff run $(config) -j 8 $(signoff_flags) --out $(signoff_dir)/peace_lpe

clean:
	rm -rf build/*
