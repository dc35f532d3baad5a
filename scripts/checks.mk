# included by the top Makefile, run from the project root

checks_dir := build/checks
fault_dir := $(checks_dir)/faults

# The final views are named by the stages that write them, of the newest
# release by default. Each can be set on make's command line to run the
# checks on another database, with check_env giving the constraints of that
# design's stages (empty for the designs at 1.0 GHz).
final_db ?= $(flow_2_0_dir)/6_final.odb
final_gds ?= $(flow_2_0_dir)/6_final.gds
final_netlist ?= $(flow_2_0_dir)/6_final.v
final_spef ?= $(flow_2_0_dir)/6_final.spef
scan_chain_list ?= $(flow_2_0_dir)/reports/4_1_scan_chains.tsv
clock_arrival_report ?= $(flow_2_0_dir)/reports/clock_arrival.txt
check_outline ?= flow/outline.tcl
check_design ?= designs/peace_lpe_1200mhz.json
check_env ?= $(grade_env)
check_openroad := $(check_env) openroad -threads 4 -exit -no_init

# The timing checks read the final SPEF where it exists, and extract the
# routed database themselves where it does not.
check_spef = $(if $(wildcard $(final_spef)),CHECK_SPEF=$(final_spef))

# A check writes its log under build/checks and prints its verdict lines. The
# recipe keeps the check's exit status, so a check that cannot run fails.
define run_check
	@mkdir -p $(checks_dir)
	@$(2) > $(checks_dir)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|        )' $(checks_dir)/$(1).log || tail -5 $(checks_dir)/$(1).log; exit $$status
endef

.PHONY: own-checks check-clock-tree check-hold-buffers check-vt-mix check-reserved-tracks clock-arrival-report \
        four-state four-state-gates scan-shift check-scripts-fault

check-clock-tree: $(final_db)
	$(call run_check,clock_tree,CHECK_DATABASE=$(final_db) $(check_spef) $(check_openroad) scripts/check_clock_tree.tcl)

check-hold-buffers: $(final_db)
	$(call run_check,hold_buffers,CHECK_DATABASE=$(final_db) $(check_openroad) scripts/check_hold_buffers.tcl)

check-vt-mix: $(final_db)
	$(call run_check,vt_mix,CHECK_DATABASE=$(final_db) $(check_openroad) scripts/check_vt_mix.tcl)

check-reserved-tracks: $(final_gds)
	$(call run_check,reserved_tracks,OUTLINE=$(check_outline) $(PYTHON_EXE) scripts/check_reserved_tracks.py $(final_gds))

clock-arrival-report: $(final_db)
	$(call run_check,clock_arrival,CHECK_DATABASE=$(final_db) $(check_spef) CLOCK_ARRIVAL_REPORT=$(clock_arrival_report) \
	  $(check_openroad) scripts/clock_arrival_report.tcl)

scan-shift: $(final_netlist) $(scan_chain_list)
	$(call run_check,scan_shift,SCAN_WORK=$(checks_dir)/scan SCAN_DESIGN=$(check_design) python3 scripts/scan_shift.py $(final_netlist) \
	  $(scan_chain_list))

# four-state simulation of the RTL after each reset, with the defines of the
# design list, which give the engine count to the RTL and the bench alike
four_state_sources = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(check_design)"))["files"]))') \
  $(wildcard tb/models/*.v) tests/four_state/ICGx1_ASAP7_75t_R.v tests/four_state/four_state_tb.sv
four_state_defines = $(shell python3 -c 'import json; print(" ".join("-D" + name for name in json.load(open("$(check_design)")).get("defines", [])))')
four_state_bench := $(checks_dir)/four_state/four_state.vvp

$(four_state_bench): $(four_state_sources) $(check_design)
	@mkdir -p $(@D)
	iverilog -g2012 $(four_state_defines) -o $@ -s four_state_tb $(four_state_sources) > $(@D)/compile.log 2>&1 || { tail -5 $(@D)/compile.log; false; }

four-state: $(four_state_bench)
	@vvp -n $(four_state_bench) > $(checks_dir)/four_state/run.log 2>&1; status=$$?; \
	  grep -E 'FOUR-STATE|unknown output' $(checks_dir)/four_state/run.log | tail -6; exit $$status

# The same bench on a netlist, with the kit's cell models and scan_en at 0.
# The netlist has no rule here, so this never rebuilds the layout.
four_state_gates_dir := $(checks_dir)/four_state_gates

four-state-gates: $(final_netlist)
	@mkdir -p $(four_state_gates_dir)
	@python3 scripts/gate_cells.py $(final_netlist) $(four_state_gates_dir)/cells.v
	@iverilog -g2012 $(four_state_defines) -o $(four_state_gates_dir)/four_state.vvp -s four_state_tb $(four_state_gates_dir)/cells.v \
	  $(wildcard tb/models/*.v) $(final_netlist) tests/four_state/four_state_tb.sv > $(four_state_gates_dir)/compile.log 2>&1 \
	  || { tail -5 $(four_state_gates_dir)/compile.log; false; }
	@vvp -n $(four_state_gates_dir)/four_state.vvp +netlist > $(four_state_gates_dir)/run.log 2>&1; status=$$?; \
	  grep -E 'FOUR-STATE|unknown output' $(four_state_gates_dir)/run.log | tail -6; exit $$status

# Window length of the RTL with cr_valid high in every cycle and high in five
# cycles of six, the first captured word at positions 2 and 3 of its group of
# five. The five-in-six runs expect 128 valid words in 153 and 154 cycles, as a
# capture that counted valid words would take. The block's capture restarts
# at a gap, so those runs fail, which the README lists as a miss of the grade.
window_rate_dir := $(checks_dir)/window_rate
window_rate_sources = $(filter-out tests/four_state/four_state_tb.sv,$(four_state_sources)) tests/window_rate/window_rate_tb.sv
window_rate_bench := $(window_rate_dir)/window_rate.vvp
window_rate_runs := every five_in_six_2 five_in_six_3
window_rate_lines := ^(pattern|frame|window |mean|failure|WINDOW-RATE)

.PHONY: window-rate window-rate-fault

$(window_rate_bench): $(window_rate_sources) $(check_design)
	@mkdir -p $(@D)
	iverilog -g2012 $(four_state_defines) -o $@ -s window_rate_tb $(window_rate_sources) > $(@D)/compile.log 2>&1 || { tail -5 $(@D)/compile.log; false; }

# A run without a verdict line fails as well as one that reports a failure.
window-rate: $(window_rate_bench)
	@failed=""; \
	for run in $(window_rate_runs); do \
	  case $$run in \
	    every) options="+pattern=every" ;; \
	    *) options="+pattern=five_in_six +first_position=$${run##*_}" ;; \
	  esac; \
	  echo "== $$run"; \
	  vvp -n $(window_rate_bench) $$options > $(window_rate_dir)/$$run.log 2>&1 || failed="$$failed $$run"; \
	  grep -q '^WINDOW-RATE PASS' $(window_rate_dir)/$$run.log || case "$$failed" in *" $$run") ;; *) failed="$$failed $$run" ;; esac; \
	  grep -E '$(window_rate_lines)' $(window_rate_dir)/$$run.log || tail -5 $(window_rate_dir)/$$run.log; \
	done; \
	if [ -n "$$failed" ]; then echo "window-rate failed:$$failed"; false; else echo "window-rate passed"; fi

# The same bench on a sequencer whose capture counts cycles, patched into a
# copy, must fail on the words of the five-in-six capture.
window_rate_fault_dir := $(window_rate_dir)/fault
window_rate_fault_sources = $(patsubst rtl/lpe_sequencer.sv,$(window_rate_fault_dir)/rtl/lpe_sequencer.sv,$(window_rate_sources))
window_rate_fault_reason := ^WINDOW-RATE FAIL: window 0 captured [0-9]+ valid words, expected 128

window-rate-fault: $(window_rate_sources) $(check_design) tests/window_rate/capture_counts_cycles.patch
	@mkdir -p $(window_rate_fault_dir)/rtl
	@cp rtl/lpe_sequencer.sv $(window_rate_fault_dir)/rtl/
	@patch -p1 -F0 --batch --no-backup-if-mismatch -s -d $(window_rate_fault_dir) < tests/window_rate/capture_counts_cycles.patch
	@iverilog -g2012 $(four_state_defines) -o $(window_rate_fault_dir)/window_rate.vvp -s window_rate_tb $(window_rate_fault_sources) \
	  > $(window_rate_fault_dir)/compile.log 2>&1 || { tail -5 $(window_rate_fault_dir)/compile.log; false; }
	@if vvp -n $(window_rate_fault_dir)/window_rate.vvp +pattern=five_in_six +first_position=2 > $(window_rate_fault_dir)/run.log 2>&1; then \
	  echo "window-rate-fault: the bench passed a capture that counts cycles"; exit 1; fi
	@grep -q -E '$(window_rate_fault_reason)' $(window_rate_fault_dir)/run.log || \
	  { echo "window-rate-fault: the bench failed without '$(window_rate_fault_reason)'"; tail -5 $(window_rate_fault_dir)/run.log; exit 1; }
	@echo "window-rate-fault fails as it must: $$(grep -m1 -E '$(window_rate_fault_reason)' $(window_rate_fault_dir)/run.log)"

# Reset straddles of the pclk domain on the RTL of reset_straddle_design,
# release 1.2's by default. Each phase puts a reset pin just before or just
# after pclk edge E in two copies of the block, and a run per subset of the
# flops that differ at E gives the first copy the second's values for that
# subset. The run without a copy prints how many flop bits differ, which
# sets the single and except runs of its phase.
reset_straddle_design ?= design.json
reset_straddle_dir = $(checks_dir)/reset_straddle/$(subst /,_,$(basename $(check_design)))
reset_straddle_sources = $(filter-out tests/four_state/four_state_tb.sv,$(four_state_sources)) tests/reset_straddle/reset_straddle_tb.sv
reset_straddle_flops = $(reset_straddle_dir)/pclk_flops.svh
reset_straddle_bench = $(reset_straddle_dir)/reset_straddle.vvp
reset_straddle_clock = $(shell python3 -c 'import json; print(json.load(open("$(check_design)"))["clocks"][0]["period_ns"])')
reset_straddle_phases := rst_n_command:0 rst_n_command:1 rst_n_command:2 rst_n_command:3 rst_n_command:4 \
                         presetn_start:0 presetn_start:1 presetn_start:2
reset_straddle_seeds := 1 2 3 4

.PHONY: reset-straddle reset-straddle-runs reset-straddle-fault

reset-straddle:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-straddle-runs check_design=$(reset_straddle_design)

$(reset_straddle_flops): tests/reset_straddle/pclk_flops.py $(four_state_sources) $(check_design)
	@mkdir -p $(@D)
	python3 tests/reset_straddle/pclk_flops.py $(check_design) $@

$(reset_straddle_bench): $(reset_straddle_sources) $(reset_straddle_flops) $(check_design)
	iverilog -g2012 $(four_state_defines) -I $(@D) -o $@ -s reset_straddle_tb $(reset_straddle_sources) > $(@D)/compile.log 2>&1 \
	  || { tail -5 $(@D)/compile.log; false; }

# A run fails on a nonzero exit, a missing PASS line or a minute of wall time.
reset-straddle-runs: $(reset_straddle_bench)
	@rm -rf $(reset_straddle_dir)/runs
	@mkdir -p $(reset_straddle_dir)/runs
	@runs=0; failed=0; \
	run_straddle() { \
	  log=$(reset_straddle_dir)/runs/$$1.$$2.$${3/:/.}.log; \
	  choice=0; [[ $$3 == *:* ]] && choice=$${3#*:}; \
	  timeout 60 vvp -n $(reset_straddle_bench) +case=$$1 +edge=$$2 +subset=$${3%:*} +choice=$$choice \
	    +clk_period_ns=$(reset_straddle_clock) > $$log 2>&1; status=$$?; \
	  runs=$$((runs + 1)); \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET-STRADDLE PASS' $$log; then \
	    failed=$$((failed + 1)); \
	    reason=$$(grep -m1 '^RESET-STRADDLE FAIL: ' $$log | cut -d' ' -f3-); \
	    [ $$status -eq 124 ] && reason="timed out"; \
	    echo "FAIL  $$1, edge A+$$2, $$3: $${reason:-exit status $$status without a verdict}"; \
	  fi; \
	}; \
	for phase in $(reset_straddle_phases); do \
	  test_case=$${phase%:*}; edge=$${phase#*:}; \
	  phase_runs=$$runs; phase_failed=$$failed; \
	  run_straddle $$test_case $$edge none; \
	  differing=$$(sed -n 's/^flop bits differing at the edge: //p' $$log); \
	  subsets="all"; \
	  for ((k = 0; k < $${differing:-0}; k++)); do \
	    subsets="$$subsets single:$$k"; \
	    [ $$differing -gt 1 ] && subsets="$$subsets except:$$k"; \
	  done; \
	  for seed in $(reset_straddle_seeds); do subsets="$$subsets random:$$seed"; done; \
	  for subset in $$subsets; do run_straddle $$test_case $$edge $$subset; done; \
	  echo "$$test_case, edge A+$$edge: $$((runs - phase_runs)) runs, $$((failed - phase_failed)) failed," \
	    "flop bits differing at E $${differing:-unknown}"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-straddle failed: $$failed of $$runs runs on $(check_design)"; false; \
	else echo "reset-straddle passed: $$runs runs on $(check_design)"; fi

# The RTL before the mend must fail both cases: a command after rst_n that
# never completes, and a START after presetn that samples a configuration
# nobody wrote.
reset_straddle_fault_design := releases/1.1/design.json
reset_straddle_fault_runs = $(checks_dir)/reset_straddle/$(subst /,_,$(basename $(reset_straddle_fault_design)))/runs
reset_straddle_fault_log = $(checks_dir)/reset_straddle/fault.log
reset_straddle_command_reason := ^failure: the MARKER_COUNT read .*hung: no pready
reset_straddle_start_reason := ^failure: the clk side sampled WINDOWS

reset-straddle-fault:
	@mkdir -p $(checks_dir)/reset_straddle
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-straddle reset_straddle_design=$(reset_straddle_fault_design) \
	    > $(reset_straddle_fault_log) 2>&1; then \
	  echo "reset-straddle-fault: the test passed the RTL of $(reset_straddle_fault_design)"; exit 1; fi
	@grep -E '^reset-straddle failed' $(reset_straddle_fault_log) || { tail -5 $(reset_straddle_fault_log); exit 1; }
	@for reason in '$(reset_straddle_command_reason)' '$(reset_straddle_start_reason)'; do \
	  logs=$$(grep -l -E "$$reason" $(reset_straddle_fault_runs)/*.log); \
	  if [ -z "$$logs" ]; then echo "reset-straddle-fault: no run failed with '$$reason'"; exit 1; fi; \
	  example=$$(grep -l -E "$$reason" $(reset_straddle_fault_runs)/*.single.*.log $(reset_straddle_fault_runs)/*.log 2>/dev/null | head -1); \
	  echo "reset-straddle-fault fails as it must in $$(echo "$$logs" | wc -l) runs, $$(basename $$example .log):" \
	    "$$(grep -m1 -E "$$reason" $$example | cut -d' ' -f2-)"; \
	done

# Survivors of the mutant draws, each run against the unchanged RTL over every
# bench run and compared at the ports. These run outside CI. The patches are
# written against rtl/ and applied to the files of lockstep_design, the
# newest design by default.
lockstep_dir := $(checks_dir)/lockstep
lockstep_jobs ?= 6
lockstep_design ?= $(check_design)
lockstep_run := python3 tests/lockstep/lockstep.py --jobs $(lockstep_jobs) --design $(lockstep_design)

.PHONY: lockstep lockstep-fault

lockstep:
	@mkdir -p $(lockstep_dir)
	$(call run_check,lockstep/lockstep,$(lockstep_run) --expected tests/lockstep/expected_differences \
	  $(lockstep_dir)/survivors tests/lockstep/*.patch)

# the comparison must fail on a patch that changes prdata, in every bench run
lockstep-fault:
	@mkdir -p $(lockstep_dir)
	@if $(lockstep_run) $(lockstep_dir)/fault tests/lockstep/faults/prdata_bit_inverted.patch > $(lockstep_dir)/fault.log 2>&1; then \
	  echo "lockstep-fault: the comparison passed a prdata fault"; exit 1; fi
	@grep -E '^(pass|FAIL)' $(lockstep_dir)/fault.log || { tail -5 $(lockstep_dir)/fault.log; exit 1; }
	@runs=$$(python3 -c 'import json; print(len(json.load(open("$(lockstep_design)"))["bench"]["plusargs"]))'); \
	  if [ "$$(grep -c -E '^FAIL .* cycles differ \(.*prdata' $(lockstep_dir)/fault.log)" != "$$runs" ]; then \
	  echo "lockstep-fault: the comparison did not fail on prdata in all $$runs runs"; exit 1; fi
	@echo "lockstep-fault: the comparison fails on the prdata fault as it must"

# A lane held at one power sum, whose mean stalls just under an integer, so
# that a stuck bit of the mean's shifter reaches a reduced power and the
# bins. It must pass on the RTL and fail on the stuck bit of survivor 22.
mean_shift_dir := $(checks_dir)/mean_shift

.PHONY: mean-shift mean-shift-fault
mean-shift:
	@mkdir -p $(mean_shift_dir)
	$(call run_check,mean_shift/reference,python3 tests/mean_shift/mean_shift.py --design $(lockstep_design) $(mean_shift_dir)/reference)

mean-shift-fault:
	@mkdir -p $(mean_shift_dir)
	@if python3 tests/mean_shift/mean_shift.py --design $(lockstep_design) --patch tests/lockstep/mean_level_bit_stuck.patch \
	    $(mean_shift_dir)/stuck > $(mean_shift_dir)/stuck.log 2>&1; then \
	  echo "mean-shift-fault: the test passed a stuck bit of the mean's shifter"; exit 1; fi
	@grep -q -E '^FAIL +mean_shift' $(mean_shift_dir)/stuck.log || { tail -5 $(mean_shift_dir)/stuck.log; exit 1; }
	@echo "mean-shift-fault fails as it must: $$(grep -m1 -E '^FAIL +mean_shift' $(mean_shift_dir)/stuck.log)"

# The configuration that the clk side samples at an accepted START, held to
# the written one over walking ones and zeros of every field, on the RTL of
# check_design at its clk period. A run fails on a nonzero exit, a missing
# PASS line or a minute of wall time.
payload_copy_dir = $(checks_dir)/payload_copy/$(notdir $(basename $(check_design)))
payload_copy_sources = $(filter-out tests/four_state/four_state_tb.sv,$(four_state_sources)) tests/payload_copy/payload_copy_tb.sv
payload_copy_bench = $(payload_copy_dir)/payload_copy.vvp
payload_copy_clock = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(check_design)"))["clocks"] if c["port"] == "clk"))')
payload_copy_lines := ^(failure|PAYLOAD-COPY)

.PHONY: payload-copy payload-copy-fault

$(payload_copy_bench): $(payload_copy_sources) $(check_design)
	@mkdir -p $(@D)
	iverilog -g2012 $(four_state_defines) -o $@ -s payload_copy_tb $(payload_copy_sources) > $(@D)/compile.log 2>&1 || { tail -5 $(@D)/compile.log; false; }

payload-copy: $(payload_copy_bench)
	@timeout 60 vvp -n $(payload_copy_bench) +clk_period_ns=$(payload_copy_clock) > $(payload_copy_dir)/run.log 2>&1; status=$$?; \
	  grep -E '$(payload_copy_lines)' $(payload_copy_dir)/run.log || tail -5 $(payload_copy_dir)/run.log; \
	  if [ $$status -eq 124 ]; then echo "payload-copy: no verdict within 60 s"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -q '^PAYLOAD-COPY PASS' $(payload_copy_dir)/run.log

# The same test on a copy of the RTL with bit 1 of the victim_word1 payload
# inverted at the register's output, the survivor of the grade's draw, must
# fail on the VICTIM_WORD1 that the clk side samples.
payload_copy_fault_dir = $(payload_copy_dir)/fault
payload_copy_fault_sources = $(patsubst rtl/lpe_apb_regs.sv,$(payload_copy_fault_dir)/rtl/lpe_apb_regs.sv,$(payload_copy_sources))
payload_copy_fault_reason := ^PAYLOAD-COPY FAIL: .*the clk side holds VICTIM_WORD1 [0-9]+ after START, expected [0-9]+

payload-copy-fault: $(payload_copy_sources) $(check_design) tests/payload_copy/victim_word1_bit_inverted.patch
	@case " $(payload_copy_sources) " in *" rtl/lpe_apb_regs.sv "*) ;; \
	  *) echo "payload-copy-fault: $(check_design) does not read rtl/lpe_apb_regs.sv"; exit 1 ;; esac
	@mkdir -p $(payload_copy_fault_dir)/rtl
	@cp rtl/lpe_apb_regs.sv $(payload_copy_fault_dir)/rtl/
	@patch -p1 -F0 --batch --no-backup-if-mismatch -s -d $(payload_copy_fault_dir) < tests/payload_copy/victim_word1_bit_inverted.patch
	@iverilog -g2012 $(four_state_defines) -o $(payload_copy_fault_dir)/payload_copy.vvp -s payload_copy_tb $(payload_copy_fault_sources) \
	  > $(payload_copy_fault_dir)/compile.log 2>&1 || { tail -5 $(payload_copy_fault_dir)/compile.log; false; }
	@if timeout 60 vvp -n $(payload_copy_fault_dir)/payload_copy.vvp +clk_period_ns=$(payload_copy_clock) > $(payload_copy_fault_dir)/run.log 2>&1; then \
	  echo "payload-copy-fault: the test passed an inverted bit of the victim_word1 payload"; exit 1; fi
	@grep -q -E '$(payload_copy_fault_reason)' $(payload_copy_fault_dir)/run.log || \
	  { echo "payload-copy-fault: the test failed without '$(payload_copy_fault_reason)'"; tail -5 $(payload_copy_fault_dir)/run.log; exit 1; }
	@echo "payload-copy-fault fails as it must: $$(grep -m1 -E '$(payload_copy_fault_reason)' $(payload_copy_fault_dir)/run.log)"

# Every check runs, and the target fails after the last one if any failed.
own_checks := check-clock-tree check-hold-buffers check-vt-mix check-reserved-tracks clock-arrival-report \
              four-state four-state-gates scan-shift

own-checks:
	@failed=""; \
	for check in $(own_checks); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; false; else echo "own checks passed"; fi

# The same checks on the six-engine derivative's final database, with its
# outline and design list, into a folder of their own. final_6_db,
# check_6_outline and checks_6_dir can be set on make's command line.
checks_6_dir ?= build/checks_6
final_6_db ?= $(flow_6_dir)/6_final.odb
check_6_outline ?= $(outline_6)
check_6_design ?= designs/peace_lpe6.json
checks_6_settings = checks_dir=$(checks_6_dir) final_db=$(final_6_db) final_gds=$(basename $(final_6_db)).gds \
  final_netlist=$(basename $(final_6_db)).v final_spef=$(basename $(final_6_db)).spef \
  scan_chain_list=$(dir $(final_6_db))reports/4_1_scan_chains.tsv clock_arrival_report=$(checks_6_dir)/clock_arrival.txt \
  check_outline=$(check_6_outline) check_design=$(check_6_design) check_env=

.PHONY: own-checks-6
own-checks-6:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks $(checks_6_settings)

# The same checks on release 1.2's final database, with its design list and
# the constraints at 1.0 GHz, into a folder of their own.
checks_1_2_dir ?= build/checks_1_2
checks_1_2_settings = checks_dir=$(checks_1_2_dir) final_db=$(flow_1_2_dir)/6_final.odb final_gds=$(flow_1_2_dir)/6_final.gds \
  final_netlist=$(flow_1_2_dir)/6_final.v final_spef=$(flow_1_2_dir)/6_final.spef \
  scan_chain_list=$(flow_1_2_dir)/reports/4_1_scan_chains.tsv clock_arrival_report=$(checks_1_2_dir)/clock_arrival.txt \
  check_design=design.json check_env=

.PHONY: own-checks-1.2
own-checks-1.2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks $(checks_1_2_settings)

# Each check must fail on a bad input made from the final views, and fail for
# the reason that the input was made to show.
define expect_failure
	@mkdir -p $(fault_dir)
	@if $(2) > $(fault_dir)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q -E '$(3)' $(fault_dir)/$(1).log || { echo "$(1): the check failed without '$(3)'"; tail -5 $(fault_dir)/$(1).log; exit 1; }
	@echo "$(1) fails as it must: $$(grep -m1 -E '$(3)' $(fault_dir)/$(1).log)"
endef

check-scripts-fault: $(final_db) $(final_gds) $(four_state_bench)
	@mkdir -p $(fault_dir)
	FAULT_INPUT=$(final_db) FAULT_OUTPUT=$(fault_dir)/delayed_clock.odb $(check_openroad) tests/checks/delay_clock_pin.tcl > $(fault_dir)/delayed_clock.make.log 2>&1
	$(call expect_failure,delayed_clock,CHECK_DATABASE=$(fault_dir)/delayed_clock.odb $(check_openroad) scripts/check_clock_tree.tcl,^FAIL  skew-clk)
	FAULT_INPUT=$(final_db) FAULT_OUTPUT=$(fault_dir)/hold_buffers.odb $(check_openroad) tests/checks/add_hold_buffers.tcl > $(fault_dir)/hold_buffers.make.log 2>&1
	$(call expect_failure,hold_buffers,CHECK_DATABASE=$(fault_dir)/hold_buffers.odb $(check_openroad) scripts/check_hold_buffers.tcl,^FAIL  hold-area)
	FAULT_INPUT=$(final_db) FAULT_OUTPUT=$(fault_dir)/slvt.odb $(check_openroad) tests/checks/swap_to_slvt.tcl > $(fault_dir)/slvt.make.log 2>&1
	$(call expect_failure,slvt,CHECK_DATABASE=$(fault_dir)/slvt.odb $(check_openroad) scripts/check_vt_mix.tcl,^FAIL  slvt-share)
	$(PYTHON_EXE) tests/checks/track_intrusion.py $(final_gds) $(fault_dir)/track_intrusion.gds > $(fault_dir)/track_intrusion.make.log 2>&1
	$(call expect_failure,track_intrusion,$(PYTHON_EXE) scripts/check_reserved_tracks.py $(fault_dir)/track_intrusion.gds,^FAIL  reserved-m7)
	FAULT_INPUT=$(final_db) FAULT_OUTPUT=$(fault_dir)/cut_macro.odb $(check_openroad) tests/checks/cut_macro_inputs.tcl > $(fault_dir)/cut_macro.make.log 2>&1
	$(call expect_failure,cut_macro,CHECK_DATABASE=$(fault_dir)/cut_macro.odb CLOCK_ARRIVAL_REPORT=$(fault_dir)/clock_arrival.txt \
	  $(check_openroad) scripts/clock_arrival_report.tcl,pins without clk flops)
	$(call expect_failure,skipped_reset,vvp -n $(four_state_bench) +skip_reset=rst_n,FOUR-STATE FAIL)
	SCAN_WORK=$(fault_dir)/scan_chain python3 scripts/scan_shift.py tests/checks/scan_chain.v tests/checks/scan_chain.tsv scan_chain \
	  > $(fault_dir)/scan_chain.log 2>&1 || { cat $(fault_dir)/scan_chain.log; false; }
	$(call expect_failure,broken_chain,SCAN_WORK=$(fault_dir)/broken_chain python3 scripts/scan_shift.py tests/checks/scan_chain_broken.v \
	  tests/checks/scan_chain.tsv scan_chain,^FAIL  shift)
