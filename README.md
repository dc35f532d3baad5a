# Peace-LPE

Peace-LPE is the longitudinal power profile estimator of the 400G subcarrier
coherent DSP. It sits behind carrier recovery, captures 1,024 symbols of each
of the eight 8 GBd subcarriers, and correlates the power of an aggressor lane
with the phase residual of a victim lane over 256 symbol delays, so that the
cross-phase modulation between subcarriers gives the launch power against
distance. Five pair engines measure five ordered lane pairs in each window of
640 cycles. The block is one flat ASAP7 partition at 1.0 GHz with 21
two-port register-file macros, in a frozen 2:1 outline that leaves every
third M7 track free for the DSP top.

![routed layout](runs/peace_lpe_routed.png)

The picture shows metal 4 to 7 of the routed GDS (run five_kept, 6_final):
ingress at the north edge, the eight lane columns of history banks, the
lane-select band in the middle and the five engine columns with their
accumulators at the south. The placed design is in runs/peace_lpe_placed.png.

**Status: not signed off.** The block is routed and streamed to GDS, and the
timing group of the sign-off has run on it, with one hold miss of 4 ps left. The rest of the whole sign-off
(function on the netlists, logic, layout and decks) has not run yet, and each
open item stands in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup slack +0.101 ns, both modes, every corner | five_kept 6_final, timing_second |
| hold | closed at FF | -0.004 ns at FF on scan_in[8] alone, for the ECO stage | five_kept 6_final, timing_second |
| shift mode | closed | setup met; the pclk chain's ports first missed by 3.358 ns while counted from clk (runs/signoff_timing.rst) | timing_first, timing_second |
| window length | 640 cycles at most | 640 cycles | bench workload |
| pairs per window | 5 at least | 5 | bench workload |
| ingress latency | history by the fourth cycle | written at edge 4 | specification, bench |
| cells | about 49,000 | 57,457 standard cells at synthesis, 63,556 routed with hold buffers | five_kept |
| macros | 22 at six engines | 21 (16 history, 5 accumulators) | five_kept |
| utilization | 53% at the start | 53.02% at floorplan, 58.62% routed | five_kept |
| outline | 2:1, frozen | die 218.700 x 109.350 um, core 214.380 x 107.190 um | five_kept 2_1_floorplan |
| clock skew | 80 ps | 69.5 ps at SS, flops and macro pins | five_kept 6_final, check-clock-tree |
| clock insertion | 350 ps at any flop or macro pin | 313.9 ps at SS | five_kept 6_final, check-clock-tree |
| hold buffers | under 10% of cell area | 3.83% (3,070 hold buffers, 313 um2) | five_kept 6_final, check-hold-buffers |
| SLVT | at most 32% of cells | 23.16% of 62,203 logic cells | five_kept 6_final, check-vt-mix |
| routing | no overflow, no violation | 0 overflow, 0 router violations | five_kept 5_1, 5_2 |
| reserved M7 tracks | every third track free | 0 of 2,647 M7 shapes on the 1,139 reserved tracks of the GDS | five_kept 6_final, check-reserved-tracks |
| scan chains | shift through every chain | 16 of 16 chains, 6,531 flops | five_kept 6_final, scan-shift |
| reset | no control output unknown | none unknown after both resets (Icarus) | four-state |
| static IR drop | 3% per rail | not measured yet | |
| coverage | 90% lines and branches | 98.4% lines, 97.3% branches | bench, mutants run |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 | bench, mutants run |

The engine count follows the trial synthesis: six engines gave 57,517 cells
and five gave 52,247 when synthesized flat, so five engines come nearest the
planned 49,000, and the macro count is 21 instead of the customer's 22.
Keeping the lane and engine modules apart, so that the replicated registers
of the plan stay replicated, adds about 5,200 cells (runs/synthesis.rst).
The macro timing rests on a typical-only Liberty view with a 10% derate, so
every timing figure above is an estimate. Clock, hold-buffer, SLVT, track,
scan and reset figures come from the project's own scripts (`make
own-checks`), each shown failing once on a bad input. They are not part of
`signoff`, which has no such checks. The flow's clock-tree report of the
same run reads 53.4 ps of skew, 333.7 ps of insertion and 6.26% of hold
buffers. Its clock figures rest on clock wires estimated before the clocks
were propagated, and its hold count is not the scripts' count of the
repair's hold instances. The two are not yet reconciled, and the README
gives the scripts' figures.

The locked limits plan 98,000 cells where the requirements plan about
49,000. That row is listed in `signoff/pending` as the project's own item.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking testbench and the macro simulation models |
| model/ | bit-exact reference model, writes tests/cases |
| tests/ | generated cases, planted faults, the floorplan check's bad input |
| constraints/ | SDC for the functional and shift modes |
| flow/ | ORFS synthesis settings and the project's own stages after it |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the open items |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table, run records, layout picture and report excerpts |

## Tools

The flow needs OpenROAD, Yosys with read_slang, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, the project's sign-off. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/peace_lpe.toml --only lock,design,bench,faults`,
the mutants and coverage, synthesis and every stage through global placement,
`signoff run --early` on the globally placed database, and the floorplan check
with its failing demonstration. CI fails on an unconstrained endpoint or a
constraint that matches nothing (the early run), on an illegal or misturned
macro (the macro stage and the floorplan check) and on an unconnected supply
pin (the supply gate of the placement stages, with its own failing
demonstration).

| target | what it does |
|---|---|
| `make cases` | writes tests/cases from the reference model |
| `make bench` | lock, design, bench and planted faults in sign-off |
| `make mutants` | mutants and coverage |
| `make synth`, `make place` | synthesis, stages through detailed placement |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | the whole sign-off |
| `make own-checks` | the project's own checks on the final database |

Build output goes to `build/`. Each stage is rerun when the content of its
inputs changes.
