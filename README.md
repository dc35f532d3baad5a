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

The picture shows metal 4 to 7 of the routed GDS (run five_grid, 6_final):
ingress at the north edge, the eight lane columns of history banks, the
lane-select band in the middle and the five engine columns with their
accumulators at the south. The placed design is in runs/peace_lpe_placed.png
and the congestion map in runs/peace_lpe_congestion.png.

**Status: SIGNOFF PASS.** The whole sign-off (`make signoff`) passed on the
routed block of run five_grid (run whole_third): function on the RTL and both
netlists, logic, layout, decks and timing in the func and shift modes at SS,
TT and FF, with power from the bench workload and the static drop. 30 checks
passed, and frozen, antenna, rebuilt and levels had nothing to judge.
`signoff/pending` still lists the project's own row planned_cells, since the
locked cell count misstates the requirements (see below). runs/signoff.rst
gives each check and the run that made it.

**RTL freeze.** The RTL is frozen at the commit that declares it in
runs/freeze.rst, with the die outline that the 53% utilization gave in run
five_kept: 218.700 x 109.350 um, 23,914.8 um2 (core 214.380 x 107.190 um,
22,979.4 um2). A later change to rtl/ needs a reason from a report, a review
finding or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup slack +0.163 ns (func SS), +0.320 ns (shift SS) | five_grid, whole_third |
| hold | closed at every corner | +0.004 ns at FF, both modes | five_grid, whole_third |
| window length | 640 cycles at most | 640 cycles | bench workload, whole_third |
| pairs per window | 5 at least | 5 | bench workload, whole_third |
| ingress latency | history by the fourth cycle | written at edge 4 | specification, bench |
| cells | about 49,000 | 57,245 standard cells at synthesis, 63,412 placed with the tree and hold buffers | whole_third |
| macros | 22 at six engines | 21 (16 history, 5 accumulators) | five_grid |
| utilization | 53% at the start | 52.87% at floorplan, 58.52% routed | five_grid 2_1_floorplan, whole_third |
| outline | 2:1, frozen | die 218.700 x 109.350 um, core 214.380 x 107.190 um | five_kept 2_1_floorplan |
| power | from the workload | 153.2 mW, of which 143.9 mW in the register files | whole_third |
| static IR drop | 3% per rail | 1.42% (9.9 mV), fed over the M9 pins | whole_third |
| clock skew | 80 ps | 61.6 ps at SS, flops and macro pins | five_grid, check-clock-tree |
| clock insertion | 350 ps at any flop or macro pin | 313.7 ps at SS | five_grid, check-clock-tree |
| hold buffers | under 10% of cell area | 6.42% (5,275 buffers, 524.0 um2) | five_grid, check-hold-buffers |
| SLVT | at most 32% of cells | 23.46% of 62,059 logic cells | five_grid, check-vt-mix |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 318,317 um of wire | five_grid, whole_third |
| reserved M7 tracks | every third track free | 0 of 10,075 M7 shapes on the 1,139 reserved tracks of the GDS | five_grid, check-reserved-tracks |
| scan chains | shift through every chain | 16 of 16 chains, 6,531 flops | five_grid, scan-shift |
| reset | no control output unknown | none unknown after both resets (Icarus) | four-state |
| DRC, LVS | clean | 0 violations, LVS passed (register files as their LEF pins) | whole_third |
| coverage | 90% lines and branches | 98.4% lines, 97.3% branches | whole_third |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | whole_third |

The engine count follows the trial synthesis: six engines gave 57,517 cells
and five gave 52,247 when synthesized flat, so five engines come nearest the
planned 49,000, and the macro count is 21 instead of the customer's 22.
Keeping the lane and engine modules apart, so that the replicated registers
of the plan stay replicated, adds about 5,200 cells (runs/synthesis.rst).
The macro timing and power rest on the register files' typical-only Liberty
view, so every timing, power and drop figure that touches a macro is an
estimate. Clock, hold-buffer, SLVT, track, scan and reset figures come from
the project's own scripts (`make own-checks`), each shown failing once on a
bad input (`make check-scripts-fault`). They are not part of `signoff`,
which has no such checks. The clock-tree stage reports a smaller skew than
the project's check on the same database, because it takes each sink midway
between its early and late arrival (runs/clock_tree.rst).

Known weaknesses:

- The hold slack at FF is +4.0 ps. The ECO stage works to a margin of 0 ps,
  because with a 10 ps margin its detailed route stopped twice with
  DRT-1231 on a pin that the new buffers left without an access point
  (runs/routing.rst). Flat timing at the DSP top can cost 4 to 6 ps of hold
  inside a block.
- The timing models carry no derate and the constraints source the
  sign-off command's helper for the mean clock arrival
  (doc/integration.rst).
- The locked limits plan 98,000 cells where the requirements plan about
  49,000. That row is listed in `signoff/pending` as the project's own item.
- DRC ran on a sample of the die's windows, as the sign-off command draws
  them (runs/signoff.rst).
- Four mutant survivors change no port value under any allowed input
  (doc/verification.rst), and RECORD fields read X before the first capture,
  which the interface allows.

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
| `make final` | every stage through the hold ECO, fill, the final database and the GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | rebuilds the layout where its inputs changed, then the whole sign-off |
| `make own-checks` | the project's own checks on the final database |
| `make check-scripts-fault` | each own check on a bad input made from the final views |
| `make views` | hand-off views in build/views, each with its check |
| `make views-fault` | the view checks on bad inputs |

Build output goes to `build/`. Each stage is rerun when the content of its
inputs changes.
