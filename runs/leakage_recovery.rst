Leakage recovery (release 1.2)
==============================

Release 1.2's first layout (run release_1_2, sign-off run signoff_12) met
every target of the release but one: its standard-cell and clock power was
9.37 mW against release 1.1's 9.35 mW on the same workload. This record
gives the cause, the change and the result of run leakage_swap, release
1.2's layout from commit a4b5b24 in build/flow_1_2, signed off as run
signoff_13. Run leakage_swap ran the new stage, fill, the final stage, the
GDS and the picture on the routed ECO database of run release_1_2, whose
earlier stages it shares.

The cause
---------

Sign-off's power split of signoff_12 gives the clock 4.813 mW, the flops
4.010 mW and the other cells 0.545 mW. The standard cells leaked 0.189 mW
of it, which is sign-off's leakage figure less the register files' 2.707 mW.
Summed over sign-off's own instance table (power/instances.tsv of the run),
0.155 mW of that came from combinational SLVT cells, and 13,815 of them sit
off the clock network. Their setup slack at the slow corner, read in a
scratch session on an extraction of the routed ECO's database:

===================  ======
setup slack (ps)     cells
===================  ======
100 to 150           25
150 to 200           679
200 to 300           3,513
300 and more         9,598
===================  ======

The block's worst setup slack was 137 ps, so most of these cells sped up
paths that needed no speed. ASAP7 gives every SLVT cell an LVT twin with
the same footprint and pin shapes, and a swap between them changes no
wire.

The change
----------

flow/leakage_recovery.tcl runs as stage 5_3_leakage of release 1.2 only,
between the routed ECO and fill (flow/release_1_2.mk). It reads the routed
ECO's database with the route's extraction, checks that each twin has the
same size and pin shapes, reads every candidate's slack, swaps each one
with more than 200 ps to LVT, and times the result again from the SPEF. It
stops with an error if the slow corner's setup falls below 125 ps. Clock
cells, clock gates and the other 702 SLVT cells keep their threshold.

Two faults of the first version of the stage were found and mended before
the run:

- The first version extracted the routed database in its own session and
  wrote the database after that. Extraction drops the router's patches, and
  the final DEF held 2,168 RECT patches where the ECO's database holds
  101,652. A partial sign-off run on that layout failed lvs with
  ``fail gds/wires: 7 wires, vias or pins of the database are missing from
  the GDS: on M2 at 98.616 3.735 um, ...``. The stage now reads the route's
  SPEF, as the routed ECO stage does, and its final DEF holds all 101,652.
- The first version swapped in steps of 300, 200, 160 and 135 ps and read
  the slacks between swaps. After the 200 ps step OpenSTA reported a setup
  slack of -462 ps at the slow corner, and no swapped cell on a failing
  path, while the same 13,111 swaps made at once and timed after a fresh
  read of the same SPEF gave +138.9 ps. The stage now reads every slack
  before the first swap.

The stage's report (build/flow_1_2/reports/5_3_leakage.rpt):

::

   timing on the route's extraction, before the swap
     slow  setup_wns_ns   0.137  setup_tns_ns     0.000  hold_wns_ns   0.031  hold_tns_ns     0.000
     fast  setup_wns_ns   0.310  setup_tns_ns     0.000  hold_wns_ns   0.015  hold_tns_ns     0.000
   slvt_logic_cells    13815
   without_lvt_twin    0
   cells_swapped       13113
   cells_kept_slvt     702
   timing on the route's extraction, after the swap
     slow  setup_wns_ns   0.139  setup_tns_ns     0.000  hold_wns_ns   0.031  hold_tns_ns     0.000
     fast  setup_wns_ns   0.310  setup_tns_ns     0.000  hold_wns_ns   0.015  hold_tns_ns     0.000

``make leakage-fault`` runs the stage with every candidate swapped, and
the stage stops on its floor as it must:

::

   leakage_floor fails as it must: Error: leakage_recovery.tcl, 85 setup at the slow corner fell to 53.15148321471952 ps, below 125 ps

The result
----------

``signoff run signoff/peace_lpe.toml -j 8 --record`` on the new layout
ended ``SIGNOFF PASS peace_lpe: 31 passed; not applicable: antenna, levels,
record``.

=====================================  ===========  ===========
figure (sign-off)                      signoff_12   signoff_13
=====================================  ===========  ===========
standard-cell and clock power          9.368 mW     9.214 mW
  clock                                4.813 mW     4.813 mW
  flops                                4.010 mW     4.010 mW
  other cells                          0.545 mW     0.392 mW
standard-cell leakage                  0.189 mW     0.058 mW
whole block                            153.26 mW    153.11 mW
setup slack, func SS                   +0.137 ns    +0.139 ns
setup slack, shift SS                  +0.394 ns    +0.394 ns
hold slack at FF, func and shift       +0.0135 ns   +0.0140 ns
static drop                            1.62%        1.62%
wire, placed cells                     335,394 um, 62,814 (both)
DRC                                    0            0
=====================================  ===========  ===========

.. image:: peace_lpe_threshold_1_2.png

The picture (scripts/threshold_picture.py on the final database of run
leakage_swap) shows the logic cells by threshold: RVT grey, LVT blue and the
949 SLVT cells that stay, the 702 kept by the stage and 247 clock cells,
enlarged in red. The register files are dark. Most of the SLVT cells left
sit in the ingress lanes under the carrier-recovery pins on the north edge,
so that is where most paths with under 200 ps of setup slack run.

The worst setup path keeps its SLVT cells. The timing views change only on
the APB inputs and on irq, whose paths hold swapped cells: at SS the APB
setup arcs grow by 15 to 57 ps within pclk's 5 ns period, and irq's
clock-to-output by 8.7 to 10.9 ps (scripts/compare_timing_views.py against
the views of signoff_12). The carrier-recovery and scan arcs are unchanged.

Weakness
--------

flow/hold_repair.tcl shrinks each new delay cell by swapping it and reading
its slack at once, the same pattern that gave the false -462 ps above. Its
result was checked only as a whole, by the final stage's extraction and by
sign-off, and no cell-by-cell comparison with a fresh timing was made.

Fresh slacks in the hold-cell shrink
------------------------------------

With HOLD_SHRINK_FRESH set, the shrink of flow/hold_repair.tcl decides only
on slacks read after every delay has been computed again. Delay cells that
share a net form a group, and the first cell of every group, then the
second and so on, are judged together: each takes the next smaller cell of
the ladder, the design is timed in full, and each cell that keeps its
margin stays. The rest take the next step or go back to the repair's cell.
A cell can still carry a path of another group through logic, so the whole
result is then timed again and every cell below the margin goes back to
the repair's cell until none is. Without the setting the shrink is release
1.2's, and the clock-tree stage run without it (trial0b of the scan trials
in runs/clock_schedule.rst) wrote release 1.2's database byte for byte.

A scratch session (run cmp) loaded release 1.2's routed database
(build/flow_1_2/5_2_route.odb) with the route's SPEF, at 15 ps, and ran
both shrinks on the same cells. Each full update took 15.1 s. Every reading
of the old shrink was kept and then timed afresh.

=========================================  ================  ================
figure                                     routed ECO's      every delay
                                           new cells         cell at HB4xp67
=========================================  ================  ================
cells, area as the repair left them        503, 51.0 um2     4,011, 409.4 um2
old shrink: readings, made smaller         500, 495          7,211, 2,969
old shrink: area, time                     29.4 um2, 4.0 s   295.8 um2, 11.7 s
old shrink: readings unlike a fresh one    0 of 500          0 of 30 sampled
old shrink: shrunk cells below 15 ps       0                 18 (WNS 13.64 ps)
new shrink: made smaller, undone           495, 0            3,326, 10
new shrink: area, time                     29.4 um2, 57 s    303.0 um2, 119 s
new shrink: shrunk cells below 15 ps       0                 0 (WNS 14.10 ps)
cell by cell, new against old              503 the same      2,741 the same,
                                                             569 smaller,
                                                             701 larger
=========================================  ================  ================

The first column repeats the routed ECO stage: the stage's repair and mend
at 15 ps gave the same 503 cells as release 1.2's stage. Each of the 500
readings, timed again after a full update with the cells of its own group
as the old shrink had them, gave the same slack to the last digit, so no
decision of the old shrink was wrong there, and the new shrink chose the
same cell for all 503. The second column puts
every delay cell of the layout back to HB4xp67, as the repair inserts them.
After the old shrink's last swap, the incremental and the fresh slacks of
all 4,011 cells were equal. Run sample repeated that shrink in a session of
its own, with the same 7,211 readings, and timed 30 of them, drawn at
random, each afresh in the exact state in which it was read: all 30 gave
the same slack.
Yet 18 of the cells that it shrank ended below 15 ps, the worst at 13.64
ps. Each of those readings was right when it was made, and a later swap on
another cell of the same path took the slack. The new shrink's final check
found 10 such cells and put them back. The old decisions could not all be
timed afresh one by one, at 15 s each, and a replay by group was not exact
there, since groups share paths through logic.

The swaps change no parasitics: the session's annotation report read 1,043
unannotated and 489 partially annotated drivers before and after every
swap (the routed ECO's own nets, which the route's SPEF does not hold).

At the clock tree (run cts_fresh, flow/clock_tree.tcl on
build/flow_1_2/3_3_scan_stitch.odb with release 1.2's settings and
HOLD_SHRINK_FRESH=1, three threads) the stage took 501 s against trial0's
270 s, and the hold cells 276.8 um2 against 268.2 um2, at the same timing
after repair (fast hold +0.014 ns):

::

   hold cell shrink: 1752 cells in 1621 groups of up to 2, 1168 made smaller, 0 undone after the check
   hold cells of class macro: 1752 added, 172.0 um2, 1168 made smaller, 139.5 um2
   hold cell shrink: 1383 cells in 1383 groups of up to 1, 940 made smaller, 0 undone after the check
   hold cells of class data: 1383 added, 141.1 um2, 940 made smaller, 125.4 um2
   hold cell shrink: 183 cells in 181 groups of up to 2, 176 made smaller, 1 undone after the check
   hold cells of class scan: 183 added, 18.7 um2, 176 made smaller, 11.8 um2

Judged together, the cells of one step share the paths between them, so
each reads the others' smaller delay and fewer take the smallest cell: the
data class kept 6.8 um2 more than with the old shrink. The global-route
stage with the setting was not run.
