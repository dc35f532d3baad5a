Whole sign-off of the routed block
==================================

``make signoff`` rebuilds the layout from the committed sources and runs
``signoff run signoff/peace_lpe.toml`` on it, in the func and shift modes at
SS, TT and FF. The register files have a typical view only, so every figure
that touches a macro (timing, power, static drop) is an estimate, and their
layout is taken as their LEF pins in DRC and LVS.

First run (whole_first)
-----------------------

The first whole run judged the layout of run five_clean, a clean rebuild of
the five-engine design with the hold ECO stage. It took about ten minutes
with ``-j 8``. Every check passed but two. The others failed only because
``signoff/pending`` still listed them as not run, which the command reports
as a row with nothing under it.

======================  =============================================
check                   result
======================  =============================================
rtl                     155 of 6,719 registers differ from the RTL,
                        85 bin_sum registers unmatched
ir                      VDD 3.77% (26.4 mV), VSS 4.14% (29.0 mV),
                        limit 3%, both at lane[7].u_history/bank_odd
slack                   setup +0.159 ns, hold +0.011 ns (FF)
power                   153.3 mW, of which 143.9 mW in the macros
drc                     0 violations in 49 of 242 windows
everything else         passed
======================  =============================================

The rtl miss came from synthesis, which had turned the unpacked product
array of the pair engine into a memory, widened and renamed its words and
merged bin_sum into its read register. The netlist behaved the same (gatesim
and equiv passed), but its registers no longer matched their RTL names. The
array is now packed.

The drop sat at the history register files. Each macro fed its current
through one or two core M5 straps, and from M6 upward through the narrow M7
straps, whose vias to M6 and M8 carried over 1.3 mA each. The M7 straps now
repeat every seven track groups instead of 28, the M9 straps every 10.8 um
instead of 21.6, and each macro has M5 straps of its own at 1.8 um. Rebuilt
on the routed database of five_clean, that grid gave 1.37% on VDD and 1.48%
on VSS in OpenROAD's own analysis with the same instance power, where the
old grid gave 3.39% and 3.70%.

Second run (whole_second)
-------------------------

The second whole run judged run five_grid, rebuilt from a clean checkout
with the packed product array and the strengthened grid. It was made with
``signoff_flags=--record``, which wrote runs/signoff.csv. Every check of the
block passed. As in the first run, the rows of ``signoff/pending`` that
still called the checks not run failed as rows with nothing under them, and
they have since been removed.

==================  ==========================================================
check               result
==================  ==========================================================
bench, gatesim      every run passes on the RTL, the synthesized and the final
                    netlist
coverage            98.4% of lines, 97.3% of branches
mutants             29 of 30, 17 of 20 in control logic
size                57,245 cells, 6,545 registers
equiv, rtl          passed, compared with scan_en at 0; 41 of 23,210 compare
                    points of the rtl check rest on 20,000 random cycles
                    instead of a proof (bin_sum bits of the engines)
structure           passed
crossings           184 crossings, each with its listed scheme
placement, macros   passed, 58.52% utilization, 63,412 placed cells
grid, antenna       passed (ASAP7 has no antenna rules)
routing             0 violations, 318,317 um of wire, 592,955 vias
power               153.2 mW over 105.9 us of the bench workload, 143.9 mW
                    of it in the register files
ir                  1.42% (9.9 mV), each rail fed over its 20 M9 pin shapes
drc                 0 violations in 49 of 242 windows, 30,289 markers in 17
                    rules that stock blocks break too, not judged
lvs                 passed, metal and vias traced to the cells' pins
slack               setup +0.163 ns (func, SS), +0.320 ns (shift, SS); hold
                    +0.004 ns (FF, both modes)
clocks              skew 34.1 ps at the port registers' mean arrival,
                    latency 275.2 ps, clock slew 23.6 ps
electrical, sdc,    passed
constrained,
exceptions
goals               640 cycles a window, 5 pairs a window
faults              the planted fault fails the bench
==================  ==========================================================

The register files have no layout and typical-only timing, so DRC and LVS
take them as their LEF pins and their power is what their Liberty and the
limits state. DRC ran on the windows that the command drew with its default
seed; ``--seed`` draws others and was not run.

Third run (whole_third)
-----------------------

With the stale rows removed from ``signoff/pending``, ``make signoff`` ran
again on the same layout of run five_grid without rebuilding it, since no
input of any stage had changed. Its verdict is SIGNOFF PASS: 30 checks
passed, and frozen, antenna, rebuilt and levels had nothing to judge. The
record check found the run's figures within 2% of runs/signoff.csv, and
every figure in the table above came out the same. The project's own row
planned_cells stays in ``signoff/pending``, because the locked limits plan
98,000 cells where the requirements plan about 49,000.

Fourth run (whole_fourth)
-------------------------

The locked limits changed: they plan 57,000 cells for the five-engine
netlist and hold the die area to the outline frozen at RTL freeze. With
them, ``signoff/pending`` is empty. Run whole_fourth judged run five_margin,
rebuilt from a clean checkout with the hold margin taken at global route
(hold_margin.rst), and was made with ``signoff_flags=--record``. Its verdict
is SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and
record had nothing to judge (record, because the run wrote the figures).

==================  ==========================================================
check               result
==================  ==========================================================
bench, gatesim      every run passes on the RTL, the synthesized and the final
                    netlist
coverage            98.4% of lines, 97.3% of branches
mutants             29 of 30, 17 of 20 in control logic
size                57,245 cells, 53,447 without buffers and ties, against
                    the 57,000 planned; 6,545 registers
equiv, rtl          passed, compared with scan_en at 0; 41 of 23,210 compare
                    points of the rtl check rest on 20,000 random cycles
placement, macros   passed, 59.54% utilization, 65,706 placed cells
routing             0 violations, 324,077 um of wire, 606,638 vias
power               153.2 mW over 105.9 us of the bench workload
ir                  VDD 1.28% (8.9 mV), VSS 1.42% (9.9 mV), each rail fed
                    over its 20 M9 pin shapes
drc                 0 violations in 49 of 242 windows, 30,379 markers in 16
                    rules that stock blocks break too, not judged
lvs                 passed, metal and vias traced to the cells' pins
slack               setup +0.158 ns (func, SS), +0.309 ns (shift, SS); hold
                    +0.012 ns (FF, both modes)
clocks              port skew 11.4 ps, latency 275.4 ps, clock slew 24.5 ps
goals               640 cycles a window, 5 pairs a window, die 23,914.8 um2
everything else     passed
==================  ==========================================================

Power by the run's own split
----------------------------

The power check counts the cells' Liberty power from the bench workload's
activity and adds to each register file the power that the configuration
gives it under [power], which is the requirements' assumption of 1.2 mW for
a history bank and 1.8 mW for an accumulator during a sweep. The split below reads the run's report and its
instance power list (power/instances.tsv).

==========================================  ==========
part                                        power
==========================================  ==========
standard cells and clock tree               9.35 mW
(clock 4.78, sequential 4.01,
combinational 0.56)
register files, their own Liberty power     115.70 mW
(5.51 mW each)
register files, the requirements'           28.2 mW
sweep power added (16 x 1.2 + 5 x 1.8)
total                                       153.2 mW
==========================================  ==========

The static drop was computed with all three parts: each register file
carried its Liberty power and the added sweep power (7.31 mW for an
accumulator), and the instance power of the drop run adds up to 153.2 mW.
The register files' Liberty gives every macro the same 5.5 mW, whatever its
size and activity, so the drop is an estimate on the high side.

The figures above are release 1.0's. Release 1.1's sign-off, run
eco_signoff on the ECO'd layout, and its release run are recorded in
runs/release.rst, and the ECO itself in runs/eco_route.rst.
