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

The picture is drawn from the final database of release 1.1 (run
eco_record) by
flow/overview_picture.py: the outline, the register files (H for the history
banks of each lane, A for the accumulators of the engines), the standard
cells coloured by unit, the pins on the north and south edges by interface,
and an inset with the reserved M7 tracks. Cells without a unit in their name
(clock, hold and port buffers, and the flattened control logic) take the
unit of the cells they drive. The routed metal, the placement and the
congestion map are in runs/peace_lpe_routed.png, runs/peace_lpe_placed.png
and runs/peace_lpe_congestion.png.

**Release 1.1.** This is release 1.1 of the block. It changes one thing
from release 1.0 (commit 189a624): while the record-valid bit is 0, a RECORD
read returns 0 in bits 30 to 0 and loads 0 into RECORD_MARKERS, where
release 1.0 returned the unknown or stale state of the record registers. A
routine poll of RECORD by firmware therefore put unknown bits on prdata in
the DSP top's gate-level simulation (runs/record_read.rst). The change was
made as an ECO on release 1.0's routed layout: 47 gates and 4 buffers placed
in fill sites beside their loads and routed incrementally, with no start
cell moved and no re-placement (runs/eco_route.rst, picture in
runs/peace_lpe_eco_patch.png). The ECO route, open in release 1.0, now
converges: its 169 persistent violations were spacing markers of the clock
tree's own rule, which the stages now take off before they route. Release
1.1 is signed off against release 1.0's frozen layout. Its layout and views
are those of commit 5902e21, its recorded figures come from run
eco_signoff, and the release run release_two repeated them with the
release bars on a clean clone at commit 909471c (runs/release.rst). Later
commits change records, documents, the picture of the ECO patch and the
headers of release 1.0's committed views. `make signoff release=1.0` still
rebuilds and signs off release 1.0, whose changed files are kept under
releases/1.0. The hand-off views of release 1.1 are committed under views/,
and doc/integration.rst lists what changed in each.

The RTL is frozen at the commit that declares it in runs/freeze.rst, with
the die outline 218.700 x 109.350 um (23,914.8 um2, core 214.380 x 107.190
um). The planned size is the five-engine netlist with the lane and engine
modules kept, 57,245 cells at synthesis, which the locked limits plan as
57,000. The requirements' figure of about 49,000 cells was an estimate for
six engines, and the trial synthesis put five engines nearest it
(runs/synthesis.rst).

## Targets and results

Layout figures come from run eco_record, release 1.1's ECO on release 1.0's
layout (run five_margin), and sign-off figures from run eco_signoff on it,
which the release run release_two repeated (runs/eco_route.rst,
runs/release.rst). Release 1.0's figures are in runs/signoff.rst.

| target | limit | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS, 30 ps setup uncertainty | setup slack +0.158 ns (func SS), +0.309 ns (shift SS) | eco_signoff |
| hold | closed at every corner, 8 ps uncertainty | +0.012 ns at FF in both modes, into a register file; +0.195 ns out of the register files | eco_signoff, eco_record 7_3_final |
| window length | 640 cycles at most | 640 cycles | bench workload, eco_signoff |
| pairs per window | 5 at least | 5 | bench workload, eco_signoff |
| ingress latency | history by the fourth cycle | written at edge 4 | specification, bench |
| cells | 57,000 planned | 57,245 standard cells in the synthesis of the layout (release 1.0's RTL), 57,758 in the resynthesis of release 1.1's RTL for the equivalence proof; 65,757 placed with the tree, hold buffers and the ECO's 51 cells | five_margin, eco_signoff |
| ECO | no start cell moved or removed | 51 cells added, 0 removed, 0 resized, 0 moved, 165 nets rerouted; ports, pins, pin order, outline, clock tree and placement equal to release 1.0 | eco_signoff (frozen) |
| macros | 22 at six engines | 21 (16 history, 5 accumulators) | five_margin |
| utilization | 53% at the start | 52.87% at floorplan, 59.56% routed | five_margin 2_1_floorplan, eco_signoff |
| outline | 2:1, frozen | die 218.700 x 109.350 um, core 214.380 x 107.190 um | eco_signoff |
| power | from the workload | 153.2 mW, of which 143.9 mW the register files (their own Liberty power and the requirements' 28.2 mW of sweep power added to it) | eco_signoff |
| static IR drop | 3% per rail | 1.42% (9.9 mV) on the worse rail, on all 153.2 mW, fed over the 20 M9 pin shapes of each rail | eco_signoff |
| clock skew | 80 ps | 63.8 ps at SS, flops and macro pins | eco_record, check-clock-tree |
| clock insertion | 350 ps at any flop or macro pin | 315.6 ps at SS | eco_record, check-clock-tree |
| hold buffers | under 10% of cell area | 9.02% (7,569 buffers, 758.1 um2 of 8,405.9 um2) | eco_record, check-hold-buffers |
| SLVT | at most 32% of cells | 22.60% of 64,404 logic cells | eco_record, check-vt-mix |
| routing | no overflow, no violation | 0 router violations after the ECO route, 324,162 um of wire | eco_record, eco_signoff |
| reserved M7 tracks | every third track free | 0 of 10,078 M7 shapes on the 1,139 reserved tracks of the GDS | eco_record, check-reserved-tracks |
| scan chains | shift through every chain | 16 of 16 chains, 6,531 flops | eco_record, scan-shift |
| reset and reads | no control output or read unknown | none unknown after both resets, rst_n alone and presetn alone, over 50 reads, in the RTL and the final netlist (Icarus) | eco_record, four-state, four-state-gates |
| DRC, LVS | clean | 0 violations in the 49 windows of the default draw; LVS passed (register files as their LEF pins) | eco_signoff |
| equivalence | the layout equals the RTL | equiv proved against the resynthesised RTL; rtl passed, with 41 of 23,210 compare points on 20,000 random cycles | eco_signoff |
| coverage | 90% lines and branches | 98.4% lines, 97.3% branches | eco_signoff |
| mutants | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 | eco_signoff |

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
| sign-off under the locked limits | closed: SIGNOFF PASS for release 1.1 with the release bars, `signoff/pending` empty | runs/release.rst |
| RECORD fields | closed in release 1.1: an invalid record reads 0 and loads 0 into RECORD_MARKERS, in the RTL and in the final netlist | runs/record_read.rst |
| ECO route | closed: the record change and a 15 ps hold repair of release 1.0 both routed to 0 violations at 8 threads, after the clock tree's spacing rule is taken off | runs/eco_route.rst |
| hold margin | closed: +12.1 ps at FF in both modes, unchanged by the ECO | runs/hold_margin.rst |
| hand-off views | closed: GDS, abstract, SS and FF models, netlist, SPEF, standalone SDC of each mode and corner, clock-arrival report, each with its check, rebuilt for release 1.1 | doc/integration.rst, views/ |
| lockstep comparison | closed: the survivors of the second mutant draw are compared with the RTL by `make lockstep`, which fails on a prdata fault (`make lockstep-fault`) | doc/verification.rst |
| register files | open: judged from their LEF pins and a typical-only Liberty view, so every macro timing, power and drop figure is an estimate | doc/integration.rst |
| timing models | open: write_timing_model drops the derates and keeps only the latest clock-to-output arrival, so the top adds the listed margins and times hold at the receivers of the block's outputs flat | doc/integration.rst |
| standalone SDC in OpenSTA | open: the shift mode needs the kit's SEQ Liberty read without the `when` condition on the clock gates' falling arc, as sign-off reads it | doc/integration.rst |
| DRC coverage | open: each run checks 49 of 242 windows, none with a violation so far; the stock markers of the kit's cells are not judged | runs/review_draw.rst |
| rtl equivalence | open: sign-off's rtl check leaves a few compare points to random cycles rather than a proof; equiv with the resynthesised RTL is a proof | runs/signoff.rst |
| mutant survivors | open: four of each draw change no port value, or only a command's latency within the allowed range | doc/verification.rst |
| netlist scan_out | open: in the functional mode scan_out shows the last flop of each chain, most without reset, so the netlist's four-state run does not check it | doc/verification.rst |
| release 1.0 bench | open: release 1.0's sign-off runs the current bench on its own RTL and cases, so a later bench change reaches it too | releases/1.0/README.rst |
| hold-buffer area | open: 9.02% of cell area against the 10% limit leaves little room for a larger margin | runs/hold_margin.rst |
| macro count | open: 21 register files instead of the customer's 22, with five engines instead of six | runs/synthesis.rst |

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
| releases/ | what release 1.0 needs beside the newest sources: its changed RTL file, model, cases, design list and views |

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
| `make final` | release 1.0's layout: every stage through the hold ECO, fill, the final database, the GDS and the overview picture |
| `make eco_final` | release 1.1's ECO on that layout, through its final database, GDS and pictures, and the resynthesis of rtl/ for the equivalence proof; `eco_change=hold_margin` runs the hold-repair test case instead |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff` | rebuilds release 1.1 where its inputs changed, builds and checks the views, then runs the whole sign-off; `release=1.0` does the same for release 1.0 |
| `make own-checks` | the project's own checks on release 1.1's final database, among them the four-state run on the RTL and on the final netlist |
| `make lockstep`, `make lockstep-fault` | the mutant survivors against the RTL, and the comparison on a prdata fault (outside CI) |
| `make check-scripts-fault` | each own check on a bad input made from the final views |
| `make views` | hand-off views in build/views, each with its check; the standalone SDC check also compares with the last sign-off run |
| `make views-commit` | copies the small text views into views/ |
| `make views-fault` | the view checks on bad inputs |

Build output goes to `build/`. Each stage is rerun when the content of its
inputs changes.
