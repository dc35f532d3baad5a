# Release notes of release 1.2 and the six-engine derivative

This page keeps the account of release 1.2 and of the six-engine derivative
that the README gave while each was the newest design. Its figures name
their runs, and the release runs are in runs/release.rst.

## Release 1.2

Release 1.2 has release 1.1's RTL,
outline, ports, pin shapes and pin order, and lays the block out again to
take the hold-buffer area down at its causes. Release 1.1 closed hold at FF
with 7,569 hold buffers, 9.02% of the cell area against the 10% limit, which
left the block no room for a larger hold time of a register-file view or a
larger margin asked by the top. The hold buffers of release 1.0's layout
were sorted by the endpoints they serve (runs/hold_diagnosis.rst): scan
inputs held 314 um2, mostly from the 20 ps margin at global route,
register-file inputs 176 um2, clocked 44 ps after their launching flops,
and the carrier port registers 172 um2. Release 1.2 changes five things in
its clock-tree, global-route and routed ECO stages and one stage of its own
(runs/clock_schedule.rst, runs/leakage_recovery.rst, doc/spec.rst):

- The gated branches are balanced, where the tree builder had left two lanes'
  capture gates about 40 ps late, and each register file is clocked about
  20 ps ahead of the flops that launch into it.
- Each scan chain keeps its flops and is ordered along the tree, so that no SI
  is fed from a flop clocked earlier than its own.
- Hold is repaired at 15 ps by class of endpoint at the tree and at global
  route, and the routed ECO repairs what extraction takes below the 12 ps
  target, where release 1.0 repaired to 20 ps at global route.
- Every new delay cell is the smallest of HB1xp67 to HB4xp67 that keeps its
  margin, where the repair inserted HB4xp67 throughout.
- After the routed ECO, each SLVT logic cell with more than 200 ps of setup
  slack at SS goes to its LVT twin, which has the same footprint and pins.
  The first layout of release 1.2 (run release_1_2, sign-off run signoff_12)
  drew 9.37 mW of standard-cell and clock power, more than release 1.1, and
  0.155 mW of it was the leakage of SLVT cells on paths with time to spare.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| hold cells (project check) | 7,569, 758.1 um2, 9.02% of cell area | 4,011, 308.7 um2, 3.85% |
| hold slack at FF, func and shift | +0.012 ns | +0.014 ns |
| setup slack at SS, func | +0.158 ns | +0.139 ns, the 19 ps given back by the synthesis and placement of lane 7's ingress, at most 7.6 ps of it by the clock tree |
| skew, insertion at SS (project check) | 63.8 ps, 315.6 ps | 53.8 ps, 315.3 ps |
| SLVT share | 22.60% | 1.54% |
| standard-cell and clock power (sign-off) | 9.35 mW | 9.21 mW (clock 4.81, flops 4.01, other cells 0.39 mW) |
| placed cells, wire | 65,757, 324,162 um | 62,814, 335,394 um |

Release 1.2 is signed off against release 1.1's final database for the
ports, the pin shapes, the pin order and the outline ([frozen] in
signoff/peace_lpe.toml). Its layout figures come from run leakage_swap, the
build of commit a4b5b24 (build/flow_1_2), and its sign-off figures from run
signoff_13 on it (runs/signoff.csv). `make signoff release=1.1` and
`make signoff release=1.0` still rebuild and sign off the earlier releases,
whose committed views are kept under releases/1.1 and releases/1.0. The
release of 1.2 from a clean checkout is recorded in runs/release.rst
(run release_three). The hand-off views of release 1.2 are committed under
views/, and doc/integration.rst says what changed in each for the top.

The RTL is frozen at the commit that declares it in runs/freeze.rst, with
the die outline 218.700 x 109.350 um (23,914.8 um2, core 214.380 x 107.190
um). The planned size is the five-engine netlist with the lane and engine
modules kept, 57,245 cells at synthesis, which the locked limits plan as
57,000. The requirements' figure of about 49,000 cells was an estimate for
six engines, and the trial synthesis put five engines nearest it
(runs/synthesis.rst).

## Six-engine derivative

peace_lpe6 is the block at the customer's planned size: six pair engines,
22 register files (16 history banks and 6 accumulators) and six lane pairs
in each window of 640 cycles, so firmware covers the 56 ordered lane pairs
in 10 windows instead of 12. It is built from release 1.1's RTL with the
define LPE_ENGINES=6 (designs/peace_lpe6.json), laid out by release 1.2's
stages with the settings of flow/peace_lpe6.mk in an outline of its own,
and signed off by signoff/peace_lpe6.toml. The five-engine block stays the
default, and its synthesis netlists are byte for byte those of release 1.2.
The derivative's hand-off views carry the cell name peace_lpe6 and are
committed under views/peace_lpe6 (doc/integration.rst, section
"Six-engine derivative").

![peace_lpe6 overview](peace_lpe6_overview.png)

The picture is drawn from the derivative's final database (run six_third)
by the same script as the block's. `make final_6` builds the layout in
build/flow_6, `make signoff-6` builds its views and signs it off, and
`make views-6` and `make own-checks-6` run its views and own checks.
runs/peace_lpe6.rst records its synthesis, outline, floorplan, the three
layouts and what decided each change, and doc/spec.rst and
doc/design_review.rst have its sections.

Layout figures come from run six_third, the derivative's layout in
build/flow_6 (commit d54bd65), and sign-off figures from run signoff_6 on
it (`signoff run signoff/peace_lpe6.toml -j 8 --record`, SIGNOFF PASS with
31 passed, runs/signoff.csv, commit 6b6e676). The own-check figures come
from `make own-checks-6` on the same layout.

| figure | limit | aim | measured | run |
|---|---|---|---|---|
| setup at SS | met with 30 ps uncertainty | +0.100 ns or more, func | +0.124 ns func, +0.396 ns shift | signoff_6 |
| hold at FF | met with 8 ps uncertainty | +0.012 ns or more | +0.014 ns in both modes; +0.015 ns into the register files | signoff_6, six_third |
| skew, insertion at SS | 80 ps, 350 ps | reported | 75.0 ps, 330.7 ps (flops and macro pins; sign-off's own skew 57.4 ps) | six_third, check-clock-tree |
| hold cells | under 10% of cell area | 5.0% or less | 3.81% (4,196 cells, 333.2 um2 of 8,751.9 um2) | six_third, check-hold-buffers |
| SLVT share | 32% at most | reported | 4.47% of 67,398 logic cells | six_third, check-vt-mix |
| static IR drop | 3% per rail | reported | 1.41% (9.9 mV) on the worse rail | signoff_6 |
| reserved M7 tracks | no shape on them | 0 | 0 of 10,736 M7 shapes on the 1,182 reserved tracks of the GDS | six_third, check-reserved-tracks |
| ECO wire pieces closer than the clock rule | | 0 | 0 of 28,804 pieces of the ECO's 1,530 nets (release 1.2: 16) | six_third, scripts/clock_spacing.tcl |
| utilization, die area | 53% at the floorplan, 2:1, 25,000 to 26,500 um2 | stated with the outline | 53.07% at the floorplan, die 226.800 x 113.400 um (25,719.1 um2), core 222.480 x 111.240 um; 57.85% routed | signoff_6 |
| cells at synthesis, macros | 63,000 planned, 22 | reported | 63,302 with the lane and engine modules kept, 68,815 placed; 22 | signoff_6 |
| pairs per window, window length | 6 at least, 640 cycles at most | 6, 640 | 6, 640 | bench workload, signoff_6 |
| DRC, LVS | clean | pass | 0 violations, LVS passed (register files as their LEF pins) | signoff_6 |
| scan shift, four-state | as the block | pass | 16 of 16 chains, 7,060 flops; no output unknown over 53 reads in the RTL and the final netlist | six_third, scan-shift, four-state |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 control | pass | 98.4% lines, 97.3% branches; 28 of 30, 17 of 20 | signoff_6 |
| power | from the workload | reported | 160.65 mW, of which 151.20 mW the register files (their Liberty power and the requirements' 30.0 mW of sweep power) | signoff_6 |
| scan wire | | toward the placement order | 22,119 um against 26,461 in leaf-arrival order and 14,270 in placement order, 193 scan-class hold cells against 208 | six_second, cts_arrival_order |

The lane-select paths, which the plan feared at 205 um with six loads, meet
with at least 405 ps at placement, so no register stage was added. The
derivative's setup is limited by the sequencer's victim_load broadcast to
the lane aligners and their clock gates (105 ps in the first layout), which
the setup repair of the tree and the global route now reaches with a
130 ps aim. Its first layout failed sign-off on a lone M8 strap at the
core's north edge (42 V7 enclosure markers) and on five pins over the slew
limit. The grid now lays only whole M8 pairs, and the routed ECO repairs
slew first, followed by a stage that swaps the driver of any pin still
near the limit to its SLVT twin.

What stays open for the derivative: its clk skew of 75.0 ps by the
project's check leaves 5 ps to the 80 ps limit, against release 1.2's
53.8 ps. Its earliest sink is a product flop of engine 5 (255.7 ps) and
its latest a history register of lane 2 (330.7 ps). The cause of that
spread was traced later to the tree stage's wire estimate (runs/peace_lpe6.rst,
Clock skew trace). The register files remain typical-only
estimates and the DRC windows cover part of the die, as for the block. The
leakage swap keeps 2,718 SLVT cells at a 250 ps threshold where release 1.2
used 200 ps. Its release from a clean checkout beside release 1.2 (run
release_six) is recorded in runs/release.rst.

## Targets and results of release 1.2

Layout figures come from run leakage_swap, release 1.2's layout in
build/flow_1_2, and sign-off figures from run signoff_13 on it
(`signoff run signoff/peace_lpe.toml -j 8 --record`, runs/signoff.csv).
Release 1.1's figures are in runs/release.rst and release 1.0's in
runs/signoff.rst.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup slack +0.139 ns (func SS), +0.394 ns (shift SS) | signoff_13 |
| hold | closed at every corner, 8 ps uncertainty | +0.014 ns at FF in both modes; +0.174 ns out of the register files | signoff_13, leakage_swap 6_final |
| window length | 640 cycles at most | 640 cycles | bench workload, signoff_13 |
| pairs per window | 5 at least | 5 | bench workload, signoff_13 |
| ingress latency | history by the fourth cycle | written at edge 4 | specification, bench |
| cells | 57,000 planned | 57,245 standard cells in release 1.0's synthesis, 57,758 in the synthesis of the current RTL that release 1.2 is laid out from; 62,814 placed with the tree and the hold cells | signoff_13 |
| abstract | release 1.1's ports, pins, pin order and outline | frozen 4 of 4 against release 1.1's final database | signoff_13 |
| macros | 22 at six engines | 21 (16 history, 5 accumulators) | leakage_swap |
| utilization | 53% at the start | 57.86% routed | signoff_13 |
| outline | 2:1, frozen | die 218.700 x 109.350 um, core 214.380 x 107.190 um | signoff_13 |
| power | from the workload | 153.1 mW, of which 143.9 mW the register files (their own Liberty power and the requirements' 28.2 mW of sweep power added to it) | signoff_13 |
| static IR drop | 3% per rail | 1.62% (11.3 mV) on the worse rail, fed over the 20 M9 pin shapes of each rail | signoff_13 |
| clock skew | 80 ps | 53.8 ps at SS, flops and macro pins | leakage_swap, check-clock-tree |
| clock insertion | 350 ps at any flop or macro pin | 315.3 ps at SS | leakage_swap, check-clock-tree |
| hold buffers | under 10% of cell area | 3.85% (4,011 cells, 308.7 um2 of 8,014.3 um2) | leakage_swap, check-hold-buffers |
| SLVT | at most 32% of cells | 1.54% of 61,461 logic cells | leakage_swap, check-vt-mix |
| routing | no overflow, no violation | 0 global-route overflow, 0 router violations after the routed ECO, 335,394 um of wire | leakage_swap, signoff_13 |
| reserved M7 tracks | every third track free | 0 of 10,183 M7 shapes on the 1,139 reserved tracks of the GDS | leakage_swap, check-reserved-tracks |
| scan chains | shift through every chain | 16 of 16 chains, 6,531 flops | leakage_swap, scan-shift |
| reset and reads | no control output or read unknown | none unknown after both resets, rst_n alone and presetn alone, over 50 reads, in the RTL and the final netlist (Icarus) | leakage_swap, four-state, four-state-gates |
| DRC, LVS | clean | 0 violations in the 49 windows of the default draw; LVS passed (register files as their LEF pins) | signoff_13 |
| equivalence | the layout equals the RTL | equiv proved against the synthesis of the current RTL; rtl passed | signoff_13 |
| coverage | 90% lines and branches | 98.4% lines, 97.3% branches | signoff_13 |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | signoff_13 |

Release 1.2's standard-cell and clock power of sign-off's split is 9.21 mW
against release 1.1's 9.35 mW. The hold cells sit on paths that rarely
toggle, so removing 3,558 of them saved only 0.015 mW, while the balance
buffer and the larger macro clock buffers added 0.033 mW to the clock. The
saving comes from the leakage swap, which took the standard cells' leakage
from 0.189 to 0.058 mW and left the clock and the flops as they were
(runs/leakage_recovery.rst).

The macro timing and power rest on the register files' typical-only Liberty
view, so every timing, power and drop figure that touches a macro is an
estimate. Their Liberty power is 5.5 mW for each accumulator and for each
history bank alike, far above the 1.2 and 1.8 mW of a sweep that the
requirements assume, and sign-off adds the assumption on top of it, so the
power and drop figures are high rather than low. Clock, hold-buffer, SLVT,
track, scan and reset figures come from the project's own scripts
(`make own-checks`), each shown failing once on a bad input
(`make check-scripts-fault`). They are not part of `signoff`, which has no
such checks.

## Open items as of release 1.2 and the derivative

What is closed and what stays open, with where each is recorded:

| item | state | record |
|---|---|---|
| sign-off under the locked limits | closed for release 1.2 in the working build: SIGNOFF PASS with `--record` (run signoff_13), `signoff/pending` empty | runs/signoff.csv |
| release run of release 1.2 | closed: from a clean clone of a4b5b24 with build/ empty, `make -j2 signoff signoff_flags=--release` passed with nothing open (32 passed, record 19 of 19), then `make views`, `make own-checks`, `make signoff release=1.1` and `make signoff release=1.0` passed | runs/release.rst |
| releases 1.0 and 1.1 | closed: rebuilt and signed off in the same clean clone, release 1.0's layout identical to five_margin's | runs/release.rst |
| hold-buffer area | closed in release 1.2: 3.85% of cell area, from 9.02% | runs/clock_schedule.rst |
| standard-cell and clock power | closed in release 1.2: 9.21 mW against release 1.1's 9.35 mW, by the leakage swap | runs/leakage_recovery.rst |
| incremental slack after a swap | open in release 1.2, fixed in the six-engine derivative: with HOLD_SHRINK_FRESH the shrink reads every slack after a full delay update and undoes a swap that a later one took below the margin. No old reading on release 1.2's routed database was wrong, but 18 cells of a full shrink there ended below 15 ps, and the derivative's tree stage undid two | runs/leakage_recovery.rst, runs/peace_lpe6.rst |
| clock rule after an ECO route | closed: put back on its nets after each ECO route; release 1.1's GDS and views unchanged | runs/eco_route.rst |
| ECO wires beside clock wires | open in release 1.2, which keeps its 16 pieces; fixed in the six-engine derivative: with ECO_CLOCK_RULE=keep the routed ECO lays the clock wires again under their rule, and 0 of the ECO's pieces lie closer than it (17 to 0 on release 1.2's routed database, run clock_keep) | runs/eco_route.rst, runs/peace_lpe6.rst |
| setup give-back | open: release 1.2 gives back 19 ps of setup at SS on a lane 7 ingress path that the macro schedule does not reach, through its new synthesis and placement; not recovered | runs/clock_schedule.rst |
| one hold cell before a fan-out | open, not done: 303 nets feed two hold chains each, and a shared cell could save at most 17.9 um2 (0.22% of cell area) | runs/clock_schedule.rst |
| port register hold | open: the carrier port registers keep 1,643 hold cells (133.5 um2), since their minimum input delay counts from the mean arrival and moving their leaves earlier loaded the tree | runs/clock_schedule.rst |
| scan chain wire | open in release 1.2 (25,795 um against 13,446 in placement order); in the six-engine derivative a leaf within 1 ps of the latest follows by place where its link keeps 18 ps of hold, which took its scan wire from 26,461 to 22,119 um with 193 scan-class cells against 208 | runs/clock_schedule.rst, runs/peace_lpe6.rst |
| register files | open: judged from their LEF pins and a typical-only Liberty view, so every macro timing, power and drop figure is an estimate | doc/integration.rst |
| timing models | open: write_timing_model drops the derates and keeps only the latest clock-to-output arrival, so the top adds the listed margins and times hold at the receivers of the block's outputs flat | doc/integration.rst |
| standalone SDC in OpenSTA | open: the shift mode needs the kit's SEQ Liberty read without the `when` condition on the clock gates' falling arc, as sign-off reads it | doc/integration.rst |
| DRC coverage | open: each run checks 49 of 242 windows; the stock markers of the kit's cells are not judged | runs/review_draw.rst |
| rtl equivalence | open: sign-off's rtl check leaves a few compare points to random cycles rather than a proof; equiv with the resynthesised RTL is a proof | runs/signoff.rst |
| mutant survivors | open: four of each draw change no port value, or only a command's latency within the allowed range | doc/verification.rst |
| netlist scan_out | open: in the functional mode scan_out shows the last flop of each chain, most without reset, so the netlist's four-state run does not check it | doc/verification.rst |
| release 1.0 bench | open: releases 1.0 and 1.1 run the current bench, so a later bench change reaches them too | releases/1.0/README.rst |
| six-engine derivative | closed: SIGNOFF PASS with --record (run signoff_6) and own checks passed on run six_third; released beside release 1.2 from a clean clone (run release_six), both sign-offs with --release passing with nothing open; its skew of 75.0 ps leaves 5 ps to the limit | runs/peace_lpe6.rst, runs/release.rst |
| macro count | open for the released block: 21 register files instead of the customer's 22, with five engines instead of six; the six-engine derivative has 22 | runs/synthesis.rst |

