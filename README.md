# Peace-LPE

Peace-LPE is the longitudinal power profile estimator of the 400G subcarrier
coherent DSP. It sits behind carrier recovery, captures 1,024 symbols of each
of the eight 8 GBd subcarriers, and correlates the power of an aggressor lane
with the phase residual of a victim lane over 256 symbol delays, so that the
cross-phase modulation between subcarriers gives the launch power against
distance. The block is one flat ASAP7 partition with 21 two-port
register-file macros and five pair engines, which measure five ordered lane
pairs in each window of 640 cycles, in a frozen 2:1 outline of 218.700 x
109.350 um that leaves every third M7 track free for the DSP top.

![Peace-LPE release 2.0](runs/peace_lpe_1200mhz_overview.png)

The picture is release 2.0's final database (run grade_retimed), drawn by
flow/overview_picture.py: the register files (H for the history banks of
each lane, A for the accumulators), the standard cells coloured by unit,
the pins by interface and an inset with the reserved M7 tracks.

Three designs ship. Release 2.0 is the 1.2 GHz grade, the five-engine block
with clk at 0.833 ns, a drop-in for release 1.2 in its outline, ports, pin
shapes and pin order. Its RTL copies the lanes' decoded mean shift for each
slice of the running mean and registers the clock-gate enables a cycle
early, with no stage added, so every port keeps its cycle behaviour
(doc/spec.rst, section "1.2 GHz speed grade"). Release 1.2 is the same
block at 1.0 GHz, built from its own sources under releases/1.2. The
six-engine derivative peace_lpe6 has 22 register files in an outline of its
own. In all three, each clock domain's logic takes a reset whose assertion
is retimed to its own clock, and the START configuration reaches the clk
domain through payload registers that a pclk reset leaves alone
(doc/spec.rst, sections "Clocks and resets" and "Crossings").
runs/reset_retime.rst keeps the layouts and sign-offs of the three designs
with the retimed resets, runs/release_notes.md the account of release 1.2
and the derivative, runs/peace_lpe_1200mhz.rst the grade's trials and first
layout, and runs/release.rst every release run.

## Targets and results

Each figure names its run and the commit that built it. Sign-off runs are
`signoff run signoff/NAME.toml -j 8 --record` (runs/signoff.csv), and the
clock, hold-cell, SLVT, track and scan figures come from the project's own
checks (`make own-checks`), which `signoff` does not make.

All three designs carry the retimed resets. Release 2.0's layout is run
grade_retimed (commit 91ee9a1) and its sign-off signoff_21 (commit
c586c8a). Release 1.2's are retimed_1_2 (commit 87c4204), with its routed
ECO's slew repair, and signoff_23 (commit 8227616), and the derivative's
six_retimed (commit da8e998) and signoff_22 (commit 8227616). The layouts before the retimed
resets (grade_first, leakage_swap, six_third) rebuild at commit b27fe0b.

| figure | limit | release 2.0, 1.2 GHz | release 1.2, 1.0 GHz | derivative, 1.0 GHz |
|---|---|---|---|---|
| setup at SS, func and shift | met with 30 ps uncertainty | +0.0145 ns (aim +0.030), +0.412 ns | +0.138 ns, +0.601 ns | +0.156 ns, +0.561 ns |
| hold at FF | met with 8 ps uncertainty | +0.0114 ns (aim +0.012) | +0.0123 ns | +0.0092 ns |
| clk skew, insertion at SS (own check) | 80 ps, 350 ps | 59.4 ps, 316.8 ps (aim 300) | 77.2 ps, 333.4 ps | 56.9 ps, 318.9 ps |
| hold cells (own check) | under 10% of cell area | 3.95% | 4.26% | 3.78% |
| SLVT share (own check) | 32% at most | 9.88% | 5.62% | 4.59% |
| static IR drop, worse rail | 3% | 1.86% | 1.49% | 1.41% |
| shapes on the reserved M7 tracks, ECO pieces closer than the clock rule | 0 | 0, 0 | 0, 1 of 40,061 (aim 0) | 0, 1 of 32,237 (aim 0) |
| outline and pins | frozen | release 1.2's, 4 of 4 unchanged | release 1.1's, 4 of 4 | own outline, die area frozen |
| cells at synthesis, macros | 57,000 or 63,000 planned | 57,716, 21 | 59,135, 21 | 64,143, 22 |
| pairs a window, window cycles, pairs a us | 5 or 6, 640, 9.37 for the grade | 5, 640, 9.38 | 5, 640 | 6, 640 |
| window at five valid cycles in six | reported | no capture completes | not asked | not asked |
| power on the workload | reported | 183.3 mW | 153.3 mW | 160.7 mW |
| DRC, LVS | clean | 0, passed | 0, passed | 0, passed |
| scan shift, four-state (own checks) | every chain, no unknown | 16 of 16 chains, 50 reads | 16 of 16, 50 reads | 16 of 16, 53 reads |
| coverage, mutants | 90% and 90%, 85% of 30, 70% of 20 | 98.5%, 97.4%, 27 of 30, 17 of 20 | 98.5%, 97.3%, 28 of 30, 17 of 20 | 98.5%, 97.3%, 27 of 30, 17 of 20 |

## Open items

- Release 1.2 and the derivative each leave one routed-ECO wire piece
  closer to a clock wire than the clock rule, against an aim of none, and
  release 1.2's clk skew of 77.2 ps is within 3 ps of its 80 ps limit.
- Release 2.0 meets every limit and misses two aims: setup at SS is
  +14.5 ps against the routed aim of +30 ps, on frame_mark into the
  sequencer behind its hold buffers, and the clk insertion is 316.8 ps
  against 300 ps. Hold at FF is +11.4 ps against the aim of +12 ps
  (runs/reset_retime.rst).
- On an 8 GBd link that fills the 1.2 GHz bus in five cycles of six, every
  gap restarts the capture and no window ends. The grade serves a carrier
  recovery that hands over each capture's 128 words back to back (doc/design_review.rst, W1).
- The reset-straddle simulation straddles the pclk domain alone, one edge
  late at most and with the pin 0.1 ns from the edge. On the mended RTL
  only the retimed synchronizer's output differs at the straddled edge,
  so its runs there differ little, and its power is shown on release 1.1's
  RTL, where it fails. The clk domain's retiming rests on the RTL's
  structure and the crossing check of sign-off.
- The sign-off draws of release 2.0 and release 1.2 keep bit 1 of the new
  victim_word1 payload register inverted as a survivor, which the
  payload-copy simulation catches with clk stopped for a pclk cycle
  (doc/verification.rst, Mutants).
- Release 1.2's sign-off compares its pins and outline with release 1.1's
  final database as built at commit b27fe0b, whose scripts differ from the
  present ones only in the synchronizer search, which finds the same 14
  flops on that netlist. The layouts before the retimed resets, runs
  grade_first, leakage_swap and six_third, rebuild at commit b27fe0b; the
  grade's routed ECO there laid net5678 again (ECO_RELAY_NETS, commit
  c585a4c), which the new layout does not need.
- The register files have a typical-only Liberty view, so every macro
  timing, power and drop figure is an estimate. The other open items of
  the earlier releases are listed in runs/release_notes.md.

## Tools

The flow needs OpenROAD, Yosys with read_slang, OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, Verilator, Icarus Verilog, KLayout,
Python 3 and the `signoff` command, the project's sign-off. Only SIGNOFF PASS
from `signoff` counts as signed off.

## Commands

The test command, which CI runs, is

    make ci

It runs the lock, design, bench and fault groups of sign-off for the three
designs, the mutants and coverage of release 2.0 and release 1.2, each
design's synthesis and its stages through global placement with the
floorplan check, `signoff run --early` on the block's globally placed
database and on the other two synthesized netlists, and the reset-straddle
and payload-copy simulations with their fault targets. From a clean clone
with an empty HOME on this machine's 15 cores it passed in 1,215 s at
commit c8efb5c, while two 8-thread routed ECOs ran beside it. It had taken
589 s at commit a338140, before the directed simulations, beside one
layout stage.

| target | what it does |
|---|---|
| `make signoff` | builds release 2.0's layout and release 1.2's (the start of its frozen comparison) where their inputs changed, builds and checks the views, then runs the whole sign-off; `release=1.2`, `release=1.1` and `release=1.0` do the same for the earlier releases |
| `make signoff-6` | the same for the six-engine derivative |
| `make final_2_0`, `make final_1_2`, `make final_6` | the layouts of release 2.0, release 1.2 and the derivative, through the final database, the GDS and the overview picture |
| `make trial_2_0` | the grade's placed trial, with its endpoints below +40 ps |
| `make bench`, `make mutants` | lock, design, bench and faults in sign-off, and the mutants with coverage (`bench-2.0`, `mutants-2.0`, `bench-6` for the other designs) |
| `make views`, `make views-commit` | hand-off views in build/views with their checks, and the copy of the text views into views/ |
| `make own-checks` | the project's own checks on release 2.0's final database (`own-checks-1.2`, `own-checks-6` for the others) |
| `make window-rate`, `make mean-shift` | the grade's window length with cr_valid in every cycle and in five of six, and the mean shifter's test, each with a `-fault` target that must fail |
| `make reset-straddle`, `make payload-copy` | a reset pin straddling a pclk edge in two copies of the block, and the START configuration as the clk side takes it, each with a `-fault` target that must fail (reset_straddle_design and check_design choose the design list) |
| `make check-scripts-fault`, `make views-fault` | each own check and view check on a bad input |

Build output goes to `build/`, and each stage is rerun when the content of
its inputs changes. The sources of the released designs are kept under
releases/, and their configurations under signoff/.
