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
