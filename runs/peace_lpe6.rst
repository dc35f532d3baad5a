Six-engine derivative (peace_lpe6)
==================================

peace_lpe6 is the block at its planned six engines and 22 register files,
laid out from release 1.1's RTL with the define LPE_ENGINES=6 in an outline
of its own. Its stages are those of release 1.2 in build/flow_6, with the
settings of flow/peace_lpe6.mk. This record keeps the tool's own lines of
each step. Runs are named below, and the run table (runs/runs.csv) has a
row for each stage of each run.

Synthesis and outline
---------------------

make synth_6 gave 63,302 standard cells and 7,702.6 um2 with the lane and
engine modules kept, against the planned 63,000 (runs/synthesis.rst has the
counts beside release 1.1's). make outline_6 sized the core from that
netlist with flow/size_outline.tcl, the block's sizing script, and wrote
flow/outline_6.tcl, which is frozen from the first floorplan on:

::

   # standard cells 7702.6 um2, macros 5430.7 um2, utilization 53.07%
   set die_area {0 0 226.800 113.400}
   set core_area {2.160 1.080 224.640 112.320}
   core 222.480 x 111.240 um, die 226.800 x 113.400 um

The arithmetic is (7,702.6 + 5,430.7) / 0.53 = 24,780 um2 of core, a 2:1
core 111.31 um high, rounded to 412 rows of 0.27 um (111.240 um), and a
core twice as wide (222.480 um). The die adds 1.08 um above and below and
2.16 um on each side, 226.800 x 113.400 um or 25,719.1 um2, inside the
locked range of 25,000 to 26,500 um2.

Floorplan (run six_first)
-------------------------

The floorplan, macro, pin, tap, grid and scan stages are the block's
scripts. They find the macros and ports by query and take the engine count
from the design. The stage reports of build/flow_6:

::

   die_um            226.8 x 113.4
   core_um           222.48 x 111.24
   rows              412
   cell_area_um2     7702.6
   macro_area_um2    5430.7
   utilization_pct   53.07
   north_pins  897
   south_pins  124
   reserved_m7_tracks     1182
   uncovered_tracks       0
   shapes_on_reserved     0
   taps   4596
   scan_flops       7060
   plain_flops      14

The history banks stand in eight lane columns of 27.81 um, the even bank of
each lane at its column's west edge with its pins east, the odd bank at the
east edge with its pins west. The odd bank of one lane and the even bank of
the next stand back to back:

::

   lane\[0\].u_history/bank_odd.u_macro            fakeregfile_64x64        R0    21.600    65.040
   lane\[1\].u_history/bank_even.u_macro           fakeregfile_64x64        MY    30.016    65.040

The odd bank of lane 0 ends at 29.960 um, so the two banks stand 0.056 um
apart after the M5 snap, under the 2 um halos. The floorplan check on the
globally placed database (make check-floorplan-6):

::

   pass  utilization            53.07% at the floorplan
   pass  outline                die 0 0 226.800 113.400, core 2.160 1.080 224.640 112.320
   pass  macros                 8 history lanes, 6 accumulators
   pass  history-gaps           7 gaps, widest 0.056 um
   pass  keep-outs              22 macros
   pass  pin-sides              897 north, 124 south
   pass  layers                 signals M1-M7, supply pins M8 and M9
   pass  reserved-m7            1182 tracks
   pass  scan                   7060 scan flops, 14 synchronizer stages

history-gaps is new with the derivative. It fails on a gap between lane
columns that is narrower than a 9.8 um channel and not under the facing
halos, or that holds a cell, and make check-floorplan-fault shows it
failing on lane 3's odd bank moved 5 um west ("lanes 3 and 4: 5.056 um gap,
narrower than a channel and not under the halos").

.. image:: peace_lpe6_placed.png

The placed picture (runs/peace_lpe6_placed.png, flow/place.tcl) shows the
22 macros and the placed cells of run six_first.

Lane-select paths at placement
------------------------------

scripts/lane_select_paths.tcl reads a database at SS with the functional
constraints and lists the worst setup path from each lane's aligner to each
engine, with ideal clocks and placement parasitics before the tree. On the
placed database of run six_first (3_2_place.odb) all 48 pairs meet with at
least 405 ps. The worst is lane 0 to engine 5, across the die's width, and
lane 7 to engine 0, the path that the plan named, has 489.9 ps:

::

   0      5           405.0  lane[0].u_aligner/aligned[25]$_DFF_P_/QN -> engine[5].u_engine/selected[25]$_DFF_P_/D
   7      0           489.9  lane[7].u_aligner/aligned[54]$_SDFF_PP0_/QN -> engine[0].u_engine/selected[54]$_DFF_P_/D

   Startpoint: lane[0].u_aligner/aligned[25]$_DFF_P_
   Endpoint: engine[5].u_engine/selected[25]$_DFF_P_
        1   12.83  130.87  112.83  112.83 v lane[0].u_aligner/aligned[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        6    7.67  139.45  122.31  235.13 ^ lane[0].u_aligner/_2193_/Y (INVx1_ASAP7_75t_R)
        1   10.92  171.73  104.41  503.15 ^ engine[5].u_engine/_09611_/Y (AO21x1_ASAP7_75t_R)
                   174.02   11.65  514.80 ^ engine[5].u_engine/selected[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   404.98   slack (MET)

The lane-select bus is therefore closed by placement and buffering, and no
register stage is added (design review D1). The block's worst setup path at
placement lies elsewhere (+0.162 ns in 3_2_place.rpt).

First layout (run six_first)
----------------------------

Run six_first took the derivative through every stage with release 1.2's
settings, at 8 threads. Its clock tree and global route were judged as in
runs/clock_schedule.rst, by the tree report at the slow corner on placement
estimates and by the global route's overflow and timing:

::

   tree as built, before timing repair
     clk   flops    6924 pins  insertion min  301.2  mean  315.8  max  348.8 ps  spread   47.6 ps
     clk   macros     44 pins  insertion min  302.7  mean  311.3  max  319.2 ps  spread   16.6 ps
     clk   all     skew   47.6 ps  insertion max  348.8 ps
   timing after repair
     slow  setup_wns_ns   0.116  setup_tns_ns     0.000  hold_wns_ns   0.020  hold_tns_ns     0.000
     fast  setup_wns_ns   0.310  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000
   hold_buffers         3108 cells, 263.8 um2, 3.04% of cell area

   timing at global route, after repair
     slow  setup_wns_ns   0.092  setup_tns_ns     0.000  hold_wns_ns   0.030  hold_tns_ns     0.000
     fast  setup_wns_ns   0.309  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000
   [INFO GRT-0096] Final congestion report:
   Total          3035698        608382           20.04%             0 /  0 /  0

The latest flops of the tree (348.7 ps) are lane 2's history address
registers in the channel between its banks. The estimate reads about
15 ps above the routed clock, as in release 1.2, whose tree report gave
330.0 ps and whose routed check gave 315.3 ps. With no overflow and
setup at +92 ps on global-route estimates, the run went on to detailed
routing, which ended with 0 violations after 35 minutes at 22.2 GB. The
routed ECO added 867 hold cells, and the leakage stage stopped at its
floor of 125 ps, since the routed setup started at 105 ps:

::

   timing on extracted parasitics, before the ECO
     slow  setup_wns_ns   0.105  setup_tns_ns     0.000  hold_wns_ns   0.008  hold_tns_ns     0.000
   Error: leakage_recovery.tcl, 85 setup at the slow corner fell to 106.24634505518316 ps, below 125 ps

The limiting paths all start at the sequencer's victim_load, which reaches
every lane aligner and its clock gate. The gate is clocked at the top of
its branch, 117 ps before the launching flop:

::

   Startpoint: u_sequencer.victim_load[0]$_DFF_P_
   Endpoint: lane[2].u_aligner/u_aligner_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
      310.8 ^ u_sequencer.victim_load[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      999.9 ^ lane[2].u_aligner/u_aligner_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
     1193.5 ^ lane[2].u_aligner/u_aligner_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
      104.7   slack (MET)

   endpoints below 110 ps: 1
   endpoints below 130 ps: 19
   endpoints below 150 ps: 42

The rest of the stages were run by hand with the leakage floor at 100 ps,
the derivative's aim, and a trial sign-off (run signoff_6_first, no views
yet) found two faults besides the missing views and record:

::

   FAIL  electrical   11 of 13 items passed, 151 s
           fail slew/func/SS: 5 pins over; worst lane[3].u_ingress/input_phase[43]$_DFF_P_/SI 0.3927 ns (at most 0.32), _2911_/A 0.3685 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 726 s
           fail rule/V7.M7.EN.1: 42 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (132.75, 111.86) in peace_lpe, (131.41, 111.86) in peace_lpe, (128.72, 111.86) in peace_lpe and 39 more; stock blocks have none

Its other figures: setup +0.106 ns (func SS), hold +0.013 ns (FF), skew
57.3 ps, IR drop 1.41%, 160.6 mW.

The V7 cuts sit in the last M8 strap of the grid, a lone VSS strap whose top
lies 0.44 um below the core's north edge, where the core of the five-engine
block ends before a pair. The M7 straps stop flush with the top of their
last connection, so the top row of cuts had no M7 beyond it. The grid
script now lays only the M8 pairs that fit whole in the core. It leaves
release 1.2's grid byte for byte as it was, and the derivative's M7 straps
then end at their last V6, 4.7 um above the top M8 strap.

The slew faults lie on three nets whose detailed route left a weak driver
over 0.32 ns, which the global-route repair had not seen. The routed ECO
now runs repair_design on the extracted wires first (ECO_REPAIR_DESIGN).

The next run also takes the three fixes of this release (scan order by
place, the clock rule kept through the ECO, the hold-cell shrink on fresh
slacks) and aims the setup repair of the tree and the global route at
130 ps (SETUP_MARGIN), which reaches the 19 endpoints below it.

Second layout (run six_second)
------------------------------

Run six_second is the derivative's layout as committed: the grid with whole
M8 pairs, the scan order by place within its hold budget, the hold-cell
shrink on fresh slacks, the setup repair aimed at 130 ps, the routed ECO
with its slew repair and the clock rule kept, and the leakage swap above
250 ps. Placement is that of six_first. The tree stage:

::

   timing after repair
     slow  setup_wns_ns   0.136  setup_tns_ns     0.000  hold_wns_ns   0.020  hold_tns_ns     0.000
     fast  setup_wns_ns   0.310  setup_tns_ns     0.000  hold_wns_ns   0.013  hold_tns_ns     0.000
   hold_buffers         3105 cells, 267.9 um2, 3.09% of cell area
   hold cells of class macro: 1736 added, 173.2 um2, 1213 made smaller, 145.9 um2
   hold cells of class data: 1176 added, 120.0 um2, 477 made smaller, 109.4 um2
   hold cells of class scan: 193 added, 19.7 um2, 176 made smaller, 12.6 um2
   hold cell shrink: 1736 cells in 1675 groups of up to 2, 1213 made smaller, 2 undone after the check

The scan order was judged against release 1.2's order on the same placed
database, by a tree stage run without SCAN_LEAF_TOLERANCE
(cts_arrival_order). The wire is the sum of the distances between
consecutive flops in 4_1_scan_restitch.rpt, as for release 1.2:

================================  ============  =================  ============
order                             scan wire     scan-class cells   after the
                                  (um)          added              shrink (um2)
================================  ============  =================  ============
placement (stitch by location)    14,270        n/a                n/a
leaf arrival (release 1.2)        26,461        208                13.7
by place within 1 ps, 18 ps link  22,119        193                12.6
budget (six_second)
================================  ============  =================  ============

The new order gives back 4,342 um of the 12,191 um that ordering along the
tree had added, with 15 fewer scan-class cells.

The shrink's check after every swap undid two cells at the tree: a swap
made later on the same path took their slack below 15 ps after their own
reading had kept it, which the release 1.2 shrink would have left in place.
The global route and the ECO undid none.

Global route had no overflow and +135 ps of setup (GRT-0096 total 0 / 0 / 0,
19.81% usage). The detailed route ended with 0 violations. The routed ECO:

::

   timing on extracted parasitics, before the ECO
     slow  setup_wns_ns   0.123  setup_tns_ns     0.000  hold_wns_ns   0.006  hold_tns_ns     0.000
     fast  setup_wns_ns   0.323  setup_tns_ns     0.000  hold_wns_ns  -0.001  hold_tns_ns    -0.001
   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0039] Resized 63 instances.
   [INFO RSZ-0038] Inserted 43 buffers in 24 nets.
   design_cells_added  43
   design_cells_sized  63
   hold_buffers_added  777
   nets_rerouted       1530
   clock_nets_relaid   53, rule kept
   router_violations   0

The leakage stage with release 1.2's threshold of 200 ps swapped 14,614
cells and took setup at SS from 123 to 100 ps, below its floor. A fresh
extraction of the swapped layout read the same 0.100 ns, so the stage's own
reading was right: every cell of a lane 5 ingress path
(remainder_mask[7] to mean[19]) had over 200 ps of slack, and all of them
went to LVT together. At 250 ps the stage swapped 12,768 cells and kept
2,718 SLVT, and setup stayed at 123 ps. The final stage's timing on its own
extraction:

::

   timing on extracted parasitics, functional mode with scan_en free
     slow  setup_wns_ns   0.124  setup_tns_ns     0.000  hold_wns_ns   0.037  hold_tns_ns     0.000
     fast  setup_wns_ns   0.300  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000
   cell_area_um2    8750.4

scripts/eco_nets.tcl lists the signal nets of every cell that the ECO added
or resized (757 cells, 1,404 nets), and scripts/clock_spacing.tcl measured
them on the final database:

::

   closer than the rule  0 of 26288 pieces of 1404 nets

One pin of six_second's final database stayed over the slew limit at SS
(lane[4].u_ingress/word_power[4]$_DFF_P_/SI, 325 ps against 320 ps).
scripts/eco_nets.tcl found 43 new buffers and 714 new hold cells and no
resized cell, where the ECO had resized 63. Those 63 were hold cells of the
tree and global-route stages that the slew repair had made larger, and the
shrink, which took every hold-named cell of the ECO's list, made them small
again. The shrink now takes only the ECO's new cells, and run six_third
repeated the routed ECO and the stages after it on six_second's route.

Third layout (run six_third)
----------------------------

Run six_third repeated the routed ECO on six_second's route with the shrink
taking only the ECO's new cells, and the stages after it. The ECO kept the
63 hold cells that the slew repair had resized and added 714 new ones:

::

   design_cells_added  43
   design_cells_sized  63
   hold_cells_mended   0
   hold_buffers_added  714
   hold_cells_shrunk   714
   nets_rerouted       1530
   clock_nets_relaid   53, rule kept
   router_violations   0

The scan link into lane[4].u_ingress/word_power[4]$_DFF_P_/SI still read
325 ps at SS on the final extraction. It runs about 100 um from
u_sequencer.record_index[9] on the south edge to the ingress band, and the
route's extraction had given it 253 ps, under the 256 ps at which the ECO's
slew repair acts. The ECO's route, which lays 1,530 nets and the 53 clock
nets again, took it to 325 ps. A new stage, 5_3_slew, reads the wires as
they finally are: one session extracts the leakage stage's database and
writes the SPEF, and a second one reads it, lists the drivers of every pin
within 10% of the 0.32 ns limit at either corner and swaps each to its SLVT
twin, which has the same footprint and pins, so that no wire moves:

::

   drivers of pins over 288.0 ps at either corner: 1
   swapped  u_sequencer.record_index\[9\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (u_sequencer.record_index[9]$_DFFE_PP_/QN 310.1 ps)
   drivers_swapped  1

The extraction reaches the timer's corners only through a SPEF, so it runs
in a session of its own: read in the session that extracted, the same pin
gave 39.9 ps. The second session stops if the pins it reads from the
timer's report differ in number from the timer's own count, which a first
version of the stage, whose report capture failed, would have shown.

The final stage's timing of run six_third on its own extraction:

::

   timing on extracted parasitics, functional mode with scan_en free
     slow  setup_wns_ns   0.124  setup_tns_ns     0.000  hold_wns_ns   0.037  hold_tns_ns     0.000
     fast  setup_wns_ns   0.300  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000

and no pin over the slew limit at either corner.

scripts/eco_nets.tcl lists 820 cells that the ECO added or resized and
their 1,530 nets, the ECO's own count of rerouted nets, and
scripts/clock_spacing.tcl on the final database:

::

   layer    default_um      rule_um   pieces   closer   nearest_um
   M1            0.018        0.036     3096        0        0.054
   M2            0.018        0.036    11362        0        0.044
   M3            0.018        0.036     9772        0        0.044
   M4            0.024        0.048     3267        0        0.072
   M5            0.024        0.048     1195        0        0.072
   closer than the rule  0 of 28804 pieces of 1530 nets

Release 1.2's routed ECO left 16 such pieces (runs/eco_route.rst).

Sign-off (run signoff_6)
------------------------

make views-6 wrote the derivative's views from run six_third's final
database, every view check passed and every renamed copy matched its
original in the name alone (views/peace_lpe6/README.rst). After
make views-6-commit, `signoff run signoff/peace_lpe6.toml -j 8 --record`
ended:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      8 of 8 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  parasitics   3 of 3 items passed, 143 s
   PASS  bench        13 of 13 items passed, 143 s
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  slack        42 of 42 items passed, 148 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  frozen       1 of 1 items passed, 174 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  macros       11 of 11 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  lvs          7 of 7 items passed, 285 s
   PASS  power        4 of 4 items passed, 492 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  rtl          7 of 7 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  constrained  19 of 19 items passed, 538 s
   PASS  exceptions   3 of 3 items passed, 538 s
   PASS  sdc          23 of 23 items passed, 538 s
   PASS  gatesim      18 of 18 items passed, 539 s
   PASS  ir           2 of 2 items passed, 601 s
   PASS  drc          3 of 3 items passed, 678 s
   PASS  mutants      2 of 2 items passed, 684 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 60 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS peace_lpe6: 31 passed; not applicable: antenna, levels, record

Its figures: setup +0.124 ns (func SS) and +0.396 ns (shift SS), hold
+0.014 ns at FF in both modes, skew 57.4 ps and mean clk arrival 283.4 ps
at SS by sign-off's own count, IR drop 1.41% (9.9 mV), 160.65 mW, 352,042 um
of wire, 68,815 placed cells, DRC 0. `make own-checks-6` on the same layout
passed every check: insertion 330.7 ps and skew 75.0 ps at SS over the flops
and macro pins, hold cells 3.81% of cell area (4,196 cells, 333.2 um2), SLVT
4.47% of 67,398 logic cells, 0 of 10,736 M7 shapes on the 1,182 reserved
tracks, 16 of 16 chains shifting 7,060 flops, and no unknown output over 53
reads in the RTL and the final netlist.

Fresh slacks. The fresh shrink read every slack that it decided on after a
full delay update at the tree, the global route and the routed ECO of runs
six_second and six_third. On release 1.2's routed database no reading of the
old shrink differed from a fresh one (0 of 500 in the ECO's own repair,
runs/leakage_recovery.rst). The same cell-by-cell comparison was not run on
the derivative. There the fresh shrink's own check after all swaps undid two
cells at the tree, whose slack a later swap on the same path had taken
below 15 ps, and none at the global route or the ECO.

Clock skew trace
----------------

The clock tree check of make own-checks-6 reads 75.0 ps of clk skew on run
six_third's final database. The skew runs from
engine[5].u_engine/product[109]$_DFF_P_/CLK at 255.7 ps to
lane[2].u_history/write_odd$_DFF_P_/CLK at 330.7 ps. The check takes the
earliest rise at one pin against the latest rise at the other, at SS, and
scripts/check_views.tcl takes the constraints' derates off before it times.
With the derates the same flop would read 242.9 ps.

scripts/clock_sink_trace.tcl loads a database as the check does. It lists
the clock path from the clk port to a named flop and to the five earliest and
five latest clk flops. For each net on the path it gives the driver, the
cell, the rise arrival at the driver and at the next input, the fanout, the
wire length and the wire capacitance that the timer used. It ran on each
stage's database of build/flow_6 in turn, with openroad -threads 4:

::

   CHECK_DATABASE=build/flow_6/6_final.odb CHECK_SPEF=build/flow_6/6_final.spef \
     TRACE_SINKS='engine[5].u_engine/product[109]$_DFF_P_/CLK' openroad -threads 4 -exit -no_init scripts/clock_sink_trace.tcl

The stages up to the detailed route have no extraction, so they were read
on the placement estimate with clock wires on M5, as the tree stage reads
its tree. The global route stage's own estimate from its routes was not used.
The routed stages were read on extracted wires. 5_3_eco, 5_3_leakage and
5_3_slew were read on 5_3_slew.spef, which is the extraction of 5_3_leakage.
The leakage and slew swaps change no wire. 5_4_fill and 6_final were read on
6_final.spef. 5_2_route and 5_3_eco were also read on the placement estimate,
so that they could be compared with the tree stage on the same parasitics.
All arrivals are in ps at SS without derates.

================  ==============  =========  =========  ==============  =========  ======
stage             parasitics      flop min   flop max   earliest flop   latest     spread
                                  rise       rise       min rise        max rise
================  ==============  =========  =========  ==============  =========  ======
4_1_cts           placement       292.4      312.0      291.0 engine 4  355.9      64.9
5_1_global_route  placement       292.4      312.0      291.0 engine 4  355.9      64.9
5_2_route         placement       292.4      312.0      291.0 engine 4  355.9      64.9
5_2_route         5_2_route.spef  255.8      275.3      255.7 engine 4  331.1      75.4
5_3_eco           placement       292.4      312.0      291.0 engine 4  355.9      64.9
5_3_eco           5_3_slew.spef   255.7      275.2      255.7 engine 5  330.7      75.0
5_3_leakage       5_3_slew.spef   255.7      275.2      255.7 engine 5  330.7      75.0
5_3_slew          5_3_slew.spef   255.7      275.2      255.7 engine 5  330.7      75.0
5_4_fill          6_final.spef    255.7      275.2      255.7 engine 5  330.7      75.0
6_final           6_final.spef    255.7      275.2      255.7 engine 5  330.7      75.0
================  ==============  =========  =========  ==============  =========  ======

The latest flops are lane 2's history registers on every reading, with
even_address[5] and write_odd within 0.2 ps of each other. 6_final read on
5_3_slew.spef gives the same figures as on its own extraction.

No stage moved the flop. On the placement estimate it reads 292.4 ps at
every stage from the tree to the routed ECO. On extracted wires it reads
255.8 ps after the detailed route and 255.7 ps from the ECO on. The 846
clock nets have the same driver, cell, place and fanout in 4_1_cts.odb and
in 6_final.odb. So no repair resized, added or cloned a clock buffer or gate,
no flop changed leaf, and neither the leakage swap nor the slew swap touched
a clock buffer or gate. The ECO's relaid clock nets moved the flop by 0.1 ps
and the latest register by 0.4 ps. The engine 5 flop became the earliest
only because it and engine 4's earliest flop lie within 0.1 ps of each other.

The whole step of 36.6 ps lies between the two readings of 5_2_route, which
is the same database on the placement estimate and on its extraction. The
trace's lines for the flop and for the long leaf net on the path to the
latest register:

::

   4_1_cts, placement estimate
   followed engine[5].u_engine/product[109]$_DFF_P_/CLK  min rise 292.4  max rise 312.0 ps
     driver                                   cell                   out_min  in_min  net                                          fanout  wire_um wire_fF
     clk                                      port                         -    56.2  clk                                               2    67.9h   11.66
     clkbuf_leaf_3_clk/Y                      BUFx12_L                 174.9   178.5  clknet_leaf_3_clk                                 3    46.3h    7.98
     clkbuf_0_engine[5].u_engine/engine_clk/Y BUFx16f_L                232.4   234.8  clknet_0_engine[5].u_engine/engine_clk            4    40.1h    8.77
     clkbuf_leaf_30_engine[5].u_engine/engine_clk/Y BUFx12_L                 292.2   292.4  clknet_leaf_30_engine[5].u_engine/engine_clk      8     3.7h    0.89
     clkbuf_5_6__f_clk_regs/Y                 BUFx16f_L                274.5   298.4  clknet_5_6__leaf_clk_regs                         7    99.2h   20.58

   5_2_route, 5_2_route.spef
   followed engine[5].u_engine/product[109]$_DFF_P_/CLK  min rise 255.8  max rise 275.3 ps
     driver                                   cell                   out_min  in_min  net                                          fanout  wire_um wire_fF
     clk                                      port                         -    39.6  clk                                               2     67.8    7.00
     clkbuf_leaf_3_clk/Y                      BUFx12_L                 145.5   147.8  clknet_leaf_3_clk                                 3     47.0    5.47
     clkbuf_0_engine[5].u_engine/engine_clk/Y BUFx16f_L                199.0   201.1  clknet_0_engine[5].u_engine/engine_clk            4     52.1    5.24
     clkbuf_leaf_30_engine[5].u_engine/engine_clk/Y BUFx12_L                 255.7   255.8  clknet_leaf_30_engine[5].u_engine/engine_clk      8      4.8    0.63
     clkbuf_5_6__f_clk_regs/Y                 BUFx16f_L                245.4   271.9  clknet_5_6__leaf_clk_regs                         7    119.5   20.93

The flop's path runs through the gate tree's leaf buffer clkbuf_leaf_3_clk,
which feeds the clock gates of engines 4 and 5, and on through engine 5's
own tree. Its nets are short trunk nets, and the extraction gives them 25 to
40% less capacitance than the estimate. The port net loses 16.6 ps, the seven
cells lose 15.9 ps and the nets 4.0 ps. The latest register's path loses
16.0 ps on the same port net but only 25.1 ps in all. It ends in
clknet_5_6__leaf_clk_regs, 119.5 um of routed wire to seven leaf buffers,
whose capacitance the extraction reads as the estimate does (20.9 against
20.6 fF) and whose delay grows from 23.9 to 26.5 ps. Over the clock nets the
extraction gives 86% of the estimated wire capacitance on the 715 nets that
the tree builder names as leaves, 77% on the 108 nets above them, 59% on the
22 nets of the macro clock buffers and 60% on the port's net. Of the clk
flops, those of the engine branches arrive 33.9 ps earlier at the median and
up to 37.9 ps earlier, while those of the free register tree arrive as little
as 25.2 ps earlier. This difference takes the spread from 64.9 to 75.4 ps.

The tree report's 301.2 ps is not the check's measure. flow/clock_tree.tcl
gives each pin the midpoint of its early and late arrival, with the derates.
Without derates the early and late rise at one pin differ by about 20 ps at
SS (292.4 and 312.0 ps at the engine 5 flop), since the libraries give each
pin a range of capacitance (0.86 to 1.16 fF at a BUFx12 input). Measured as
the check measures, the tree stage's own estimate already had its earliest
flop at 291.0 ps in engine 4 and a spread of 64.9 ps, where its report gave
47.6 ps. Of the 45.5 ps between the report and the check, 10.2 ps are the
measure and 36.6 ps the parasitics, and the ECO's route adds 0.1 ps. The
engine 5 flop lay 1.4 ps after engine 4's earliest flop at the tree, which
gives the rest back.

The cause lies in the tree stage, 4_1_cts. flow/clock_tree.tcl built the
tree, and flow/clock_balance.tcl checked its gated branches and changed none,
on the placement estimate of flow/corners.tcl (set_wire_rc -clock -layer M5).
That estimate reads the short trunk nets above the engine 4 and 5 gates as
heavier than the route makes them, and reads lane 2's long leaf as the route
makes it.
The engine 4 and 5 flops lie 8 to 16 ps before the median flop on the
estimate and 13 to 19 ps before it on the extraction. The balance adds a
delay buffer only where a branch's latest flop lies more than half a buffer
delay, about 20 ps, before the median, so it left these branches as they
were on either reading. No setting of a later stage made the step.

A new layout should judge the tree at the tree stage by the check's own
measure, the earliest rise against the latest rise without derates, beside
the midpoint report. It should expect about 10 ps more spread once the wires
are extracted. The clock wire estimate can be fitted to this route's
extraction before the tree is balanced, or the engine 4 and 5 branches can be
balanced on the extracted arrivals of the detailed route. At the late end,
the leaf net to lane 2's history registers carries 26.5 ps, the largest net
delay on that path, and a shorter one would bring those registers earlier.
None of these was tried here.

The sign-off command's skew of 57.4 ps uses another measure and was not
examined.
