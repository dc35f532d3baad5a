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

![Peace-LPE overview](runs/peace_lpe_overview.png)

The picture is drawn from the final database of run five_margin by
flow/overview_picture.py: the outline, the register files (H for the history
banks of each lane, A for the accumulators of the engines), the standard
cells coloured by unit, the pins on the north and south edges by interface,
and an inset with the reserved M7 tracks. Cells without a unit in their name
(clock, hold and port buffers, and the flattened control logic) take the
unit of the cells they drive. The routed metal, the placement and the
congestion map are in runs/peace_lpe_routed.png, runs/peace_lpe_placed.png
and runs/peace_lpe_congestion.png.

**Release 1.0.** This is release 1.0 of the block, commit 189a624. A clean
checkout of that commit with build/ empty was rebuilt through every stage
and gave SIGNOFF PASS in `make signoff` with the release bars
(`--release`), with nothing open, on the machine of run release_one. On
another machine the clock-arrival view came out with two lines of its
header in the other order, and the rebuilt check failed there. The report
now sorts them (runs/release.rst); `make views` built and checked every
hand-off view, and every project check passed (run release_one,
runs/release.rst). The rebuilt layout equals run five_margin, whose figures
are given below. The hand-off views are described in doc/integration.rst,
and their text files are committed under views/.

The RTL is frozen at the commit that declares it in runs/freeze.rst, with
the die outline 218.700 x 109.350 um (23,914.8 um2, core 214.380 x 107.190
um). The planned size is the five-engine netlist with the lane and engine
modules kept, 57,245 cells at synthesis, which the locked limits plan as
57,000. The requirements' figure of about 49,000 cells was an estimate for
six engines, and the trial synthesis put five engines nearest it
(runs/synthesis.rst).

## Targets and results

Layout figures come from run five_margin and sign-off figures from run
whole_fourth on it (runs/hold_margin.rst, runs/signoff.rst). The release
run release_one on commit 189a624 gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup slack +0.158 ns (func SS), +0.309 ns (shift SS) | whole_fourth |
| hold | closed at every corner, 8 ps uncertainty | +0.012 ns at FF in both modes, into a register file; +0.195 ns out of the register files | whole_fourth, five_margin 6_final |
| window length | 640 cycles at most | 640 cycles | bench workload, whole_fourth |
| pairs per window | 5 at least | 5 | bench workload, whole_fourth |
| ingress latency | history by the fourth cycle | written at edge 4 | specification, bench |
| cells | 57,000 planned | 57,245 standard cells at synthesis, 65,706 placed with the tree and hold buffers | whole_fourth |
| macros | 22 at six engines | 21 (16 history, 5 accumulators) | five_margin |
| utilization | 53% at the start | 52.87% at floorplan, 59.54% routed | five_margin 2_1_floorplan, whole_fourth |
| outline | 2:1, frozen | die 218.700 x 109.350 um, core 214.380 x 107.190 um | whole_fourth |
| power | from the workload | 153.2 mW: 9.35 mW standard cells and clock tree, 115.70 mW the register files' own Liberty power, 28.2 mW of sweep power for the 21 register files, the requirements' assumption, added to it | whole_fourth |
| static IR drop | 3% per rail | 1.28% (8.9 mV) VDD, 1.42% (9.9 mV) VSS, on all 153.2 mW, fed over the 20 M9 pin shapes of each rail | whole_fourth |
| clock skew | 80 ps | 63.8 ps at SS, flops and macro pins | five_margin, check-clock-tree |
| clock insertion | 350 ps at any flop or macro pin | 315.6 ps at SS | five_margin, check-clock-tree |
| hold buffers | under 10% of cell area | 9.02% (7,569 buffers, 758.1 um2) | five_margin, check-hold-buffers |
| SLVT | at most 32% of cells | 22.62% of 64,353 logic cells | five_margin, check-vt-mix |
| routing | no overflow, no violation | 0 overflow, 0 router violations, 324,077 um of wire | five_margin, whole_fourth |
| reserved M7 tracks | every third track free | 0 of 10,078 M7 shapes on the 1,139 reserved tracks of the GDS | five_margin, check-reserved-tracks |
| scan chains | shift through every chain | 16 of 16 chains, 6,531 flops | five_margin, scan-shift |
| reset | no control output unknown | none unknown after both resets (Icarus) | four-state |
| DRC, LVS | clean | 0 violations in 49 of 242 windows, and 0 in the 49 drawn with seed 2 (83 distinct windows); LVS passed (register files as their LEF pins) | whole_fourth, whole_seed2 |
| coverage | 90% lines and branches | 98.4% lines, 97.3% branches | whole_fourth |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20; seed 2 also 29 of 30, 17 of 20 | whole_fourth, whole_seed2 |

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

## Open items

What is closed and what stays open, with where each is recorded:

| item | state | record |
|---|---|---|
| sign-off under the locked limits | closed: SIGNOFF PASS, `signoff/pending` empty | runs/signoff.rst |
| hold margin | closed: +12.1 ps at FF in both modes, repaired at global route before detailed routing | runs/hold_margin.rst |
| hand-off views | closed: GDS, abstract, SS and FF models, netlist, SPEF, standalone SDC of each mode and corner, clock-arrival report, each with its check | doc/integration.rst, views/ |
| register files | open: judged from their LEF pins and a typical-only Liberty view, so every macro timing, power and drop figure is an estimate | doc/integration.rst |
| timing models | open: write_timing_model drops the derates and keeps only the latest clock-to-output arrival, so the top adds the listed margins and times hold at the receivers of the block's outputs flat | doc/integration.rst |
| standalone SDC in OpenSTA | open: the shift mode needs the kit's SEQ Liberty read without the `when` condition on the clock gates' falling arc, as sign-off reads it | doc/integration.rst |
| DRC coverage | open: 83 of 242 windows checked over two draws, none with a violation; the stock markers of the kit's cells are not judged | runs/review_draw.rst |
| rtl equivalence | open: 41 of 23,210 compare points rest on 20,000 random cycles, not a proof | runs/signoff.rst |
| mutant survivors | open: four of the default draw and four of the second change no port value, or only a command's latency within the allowed range | doc/verification.rst |
| ECO route | open: five_margin needed no ECO buffer; a test at a 15 ps margin hit DRT-1231 again, and after the recovery the route kept 169 violations that the router does not clear | runs/hold_margin.rst |
| ECO marker path | fixed after the release: at commit 189a624 the ECO route wrote its markers to an unsubstituted path, which did not act in release_one since no route ran | runs/hold_margin.rst |
| hold-buffer area | open: 9.02% of cell area against the 10% limit leaves little room for a larger margin | runs/hold_margin.rst |
| macro count | open: 21 register files instead of the customer's 22, with five engines instead of six | runs/synthesis.rst |
| RECORD fields | open: read X before the first capture, which the interface allows | doc/interface.rst |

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
| runs/ | run table, run records, layout pictures and report excerpts |
| views/ | the committed text views of the hand-off, generated by `make views-commit` |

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
| `make final` | every stage through the hold ECO, fill, the final database, the GDS and the overview picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | rebuilds the layout where its inputs changed, builds and checks the views, then runs the whole sign-off |
| `make own-checks` | the project's own checks on the final database |
| `make check-scripts-fault` | each own check on a bad input made from the final views |
| `make views` | hand-off views in build/views, each with its check; the standalone SDC check also compares with the last sign-off run |
| `make views-commit` | copies the small text views into views/ |
| `make views-fault` | the view checks on bad inputs |

Build output goes to `build/`. Each stage is rerun when the content of its
inputs changes.
