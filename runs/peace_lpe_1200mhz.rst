1.2 GHz grade (peace_lpe_1200mhz, release 2.0)
===============================================

peace_lpe_1200mhz is the five-engine block with clk at 0.833 ns, laid out
in release 1.2's outline with release 1.2's pins and macro places. Its
stages are release 1.2's in build/flow_2_0, with the settings of
flow/peace_lpe_1200mhz.mk, and every stage reads the grade's constraints
(constraints/peace_lpe_1200mhz_func.sdc) through FUNC_SDC. This record
keeps the tool's own lines of each step. Each trial ran in a checkout of
its own, and the run table (runs/runs.csv) has a row for each.

Release 1.2 at 0.833 ns
-----------------------

Release 1.2's final database and extraction, timed at SS against the
grade's constraints by scripts/routed_endpoints.tcl, miss by 28.1 ps. All
32 endpoints below +40 ps miss, 23 of them running-mean registers, whose
worst paths start at the lane's shift-out mask and shift registers, seven
lane-select registers of engine 3 and two product registers
(runs/grade_trial/release_1_2_routed_at_833.txt):

::

   worst setup slack -28.1 ps, endpoints below 40 ps: slack ps, endpoint, start register
      -28.1  lane[7].u_ingress/mean[22]$_SDFFE_PN0P_/D            lane[7].u_ingress/remainder_mask[7]$_DFF_P_/QN
      -27.3  lane[4].u_ingress/mean[16]$_SDFFE_PN0P_/D            lane[4].u_ingress/shift[1]$_DFF_P_/QN
      -24.9  lane[6].u_ingress/mean[16]$_SDFFE_PN0P_/D            lane[6].u_ingress/shift[1]$_DFF_P_/QN
      -16.9  lane[4].u_ingress/mean[22]$_SDFFE_PN0P_/D            lane[4].u_ingress/mean[23]$_SDFFE_PN0P_/QN
      -14.0  engine[3].u_engine/selected[11]$_DFF_P_/D            engine[3].u_engine/lane_select[0]$_DFF_P_/QN
       -3.7  engine[4].u_engine/product[26]$_DFF_P_/D             engine[4].u_engine/selected[10]$_DFF_P_/QN

No clock-gate enable lies below +40 ps there. The aligner enables that
missed in the six-engine derivative are not among them.

Trial of release 1.2's RTL (run trial_release_rtl)
--------------------------------------------------

make trial_2_0 synthesized release 1.2's RTL at 833 ps, placed it in the
frozen floorplan and listed the placed endpoints below +40 ps by unit and
start register with scripts/placed_endpoints.tcl, at SS in the functional
mode with scan flops, clock gates, the 5% derates and the 30 ps uncertainty,
and clocks ideal. The netlist is byte for byte release 1.1's
(runs/synthesis.rst). No endpoint lies below +40 ps and no clock-gate enable
below +160 ps at placement:

::

   placed timing at SS, func mode, ideal clocks, placement estimates, constraints/peace_lpe_1200mhz_func.sdc
   worst setup slack 66.0 ps, endpoints below 40 ps listed

   endpoints by unit and start register: count, worst slack ps

   clock-gate enables below 160 ps at ideal clocks: slack ps, start register

scripts/ingress_paths.tcl gives the worst path from each group of the
lanes' ingress registers on the same placement. The recurrence from the
mean to itself has +110.1 ps, and the worst paths into it start at the
decoded shift:

::

   from input_power         86.9 ps  lane[0].u_ingress/input_power[16]$_DFF_P_/QN -> lane[0].u_ingress/power_sum[9]$_DFF_P_/D
   from power_sum          134.0 ps  lane[3].u_ingress/power_sum[1]$_DFF_P_/QN -> lane[3].u_ingress/mean[23]$_SDFFE_PN0P_/D
   from shift               81.3 ps  lane[4].u_ingress/shift[1]$_DFF_P_/QN -> lane[4].u_ingress/mean[22]$_SDFFE_PN0P_/D
   from remainder_mask      66.0 ps  lane[3].u_ingress/remainder_mask[7]$_DFF_P_/QN -> lane[3].u_ingress/mean[22]$_SDFFE_PN0P_/D
   from mean               110.1 ps  lane[1].u_ingress/mean[5]$_SDFFE_PN0P_/QN -> lane[1].u_ingress/mean[22]$_SDFFE_PN0P_/D

The shift-out mask's bit 7 drives 10 loads and an inverter with 32 more,
since synthesis decodes the shift from it as well:

::

   ^ lane[3].u_ingress/remainder_mask[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   10 loads  109.3 ps
   v lane[3].u_ingress/_2560_/Y (INVx2_ASAP7_75t_SL)                      32 loads   68.8 ps

The same trial went on through the tree and the global route with the
grade's settings at a setup margin of 60 ps:

::

   timing before repair
     slow  setup_wns_ns   0.021  setup_tns_ns     0.000  hold_wns_ns  -0.059  hold_tns_ns   -37.963
   timing after repair
     slow  setup_wns_ns   0.036  setup_tns_ns     0.000  hold_wns_ns   0.034  hold_tns_ns     0.000
   timing at global route, before repair
     slow  setup_wns_ns   0.001  setup_tns_ns     0.000  hold_wns_ns   0.034  hold_tns_ns     0.000
   timing at global route, after repair
     slow  setup_wns_ns   0.031  setup_tns_ns     0.000  hold_wns_ns   0.035  hold_tns_ns     0.000

The setup repair reached +60.3 ps at the global route, and the hold repair
after it took the worst setup back to +31 ps. The grade's setup repair is
therefore aimed at 80 ps.

RTL changes
-----------

Each change was synthesized and placed in a checkout of its own with the
same settings, and each line below is the worst path from that register
group by scripts/ingress_paths.tcl (runs/grade_trial/RUN.txt). The locked
bench passed all nine runs on each.

.. list-table::
   :header-rows: 1
   :widths: 18 42 10 10 10 10

   * - run
     - change
     - placed worst (ps)
     - mean to mean
     - from the shift's registers
     - from the input register
   * - trial_release_rtl
     - release 1.2's RTL
     - +66.0
     - +110.1
     - +81.3
     - +86.9
   * - trial_one_hot
     - one-hot shift select copied by slice, the sample's terms a cycle
       early, no load enable on the mean, a copy of the mean's integer
       part for the reduction, and the registered gate enables
     - +44.8
     - +44.8
     - +105.1
     - +91.9
   * - trial_one_hot_kept
     - as trial_one_hot, the mean and its copy kept apart, the borrow
       selecting between two sums
     - +54.6
     - +54.6
     - +90.5
     - +64.8
   * - trial_binary_early
     - a binary copy of the shift for each slice, the sample's terms a
       cycle early, the mean's load enable back
     - +19.9
     - +43.7
     - +27.0
     - +19.9
   * - trial_two_level
     - two one-hot selects, k mod 4 and k / 4, copied by slice, the
       sample's terms a cycle early
     - +45.6
     - +49.4
     - +55.9
     - +45.6
   * - trial_slices
     - release 1.2's recurrence, a copy of the shift for each six-bit
       slice of the mean and one for the sample, each slice with a shifter
       of its own, and the registered gate enables
     - +103.3
     - +117.9
     - +103.6
     - +137.2
   * - trial_levels
     - as trial_slices, with the mean's shifter written out level by
       level, each multiplexer selected by its slice's copy, and the
       sample reading the top slice's copy
     - +91.5
     - +117.7
     - +91.5
     - +110.1

In trial_one_hot synthesis merged the mean's bits 23 to 16 into the kept
copy of the integer part, so the copy drove the whole recurrence. Keeping
both apart (trial_one_hot_kept) brought the recurrence to +54.6 ps, against
+110.1 ps in release 1.2's RTL: each mean bit fed 16 select gates and a
buffer, and the two sums and their select lengthened the adder. The tree
of that trial read -11 ps before repair against +21 ps for release 1.2's
RTL. Forming the sample's shifted value a cycle early moved the shifter
into the power sum's cycle, whose paths then came to +20 to +65 ps. The
recurrence of release 1.2 is therefore kept, and only the decoded shift is
copied by slice (trial_slices):

::

   worst setup slack 103.3 ps
   from input_power        137.2 ps  lane[0].u_ingress/input_power[2]$_DFF_P_/QN -> lane[0].u_ingress/power_sum[7]$_DFF_P_/D
   from power_sum          176.6 ps  lane[3].u_ingress/power_sum[0]$_DFF_P_/QN -> lane[3].u_ingress/mean[15]$_SDFFE_PN0P_/D
   from sample             122.4 ps  lane[4].u_ingress/sample_shift[1]$_DFF_P_/QN -> lane[4].u_ingress/mean[19]$_SDFFE_PN0P_/D
   from shift              103.6 ps  lane[1].u_ingress/slice[1].shift[1]$_DFF_P_/QN -> lane[1].u_ingress/mean[19]$_SDFFE_PN0P_/D
   from remainder_mask     235.5 ps  lane[7].u_ingress/remainder_mask[13]$_DFF_P_/QN -> lane[7].u_ingress/mean[15]$_SDFFE_PN0P_/D
   from mean               117.9 ps  lane[1].u_ingress/mean[23]$_SDFFE_PN0P_/QN -> lane[1].u_ingress/mean[22]$_SDFFE_PN0P_/D

trial_slices met the aim with +103.3 ps, but its five shifters took 7,288.5
um2 of cell footprint, 54.13% of the frozen core at the floorplan, and the
floorplan check failed it (53% within one point). In trial_levels the
levels of one shifter are shared and only the selects come from the slice
copies, which brings the footprint to 7,029.2 um2, 53.00%, with the
recurrence as fast and the top slice's copy, which now also shifts the
sample, at +91.5 ps (runs/grade_trial/trial_levels.txt):

::

   worst setup slack 91.5 ps
   from input_power        110.1 ps  lane[0].u_ingress/input_power[16]$_DFF_P_/QN -> lane[0].u_ingress/power_sum[10]$_DFF_P_/D
   from power_sum          155.6 ps  lane[4].u_ingress/power_sum[1]$_DFF_P_/QN -> lane[4].u_ingress/mean[21]$_SDFFE_PN0P_/D
   from shift               91.5 ps  lane[7].u_ingress/slice[3].shift[2]$_DFF_P_/QN -> lane[7].u_ingress/mean[23]$_SDFFE_PN0P_/D
   from remainder_mask     186.5 ps  lane[0].u_ingress/remainder_mask[14]$_DFF_P_/QN -> lane[0].u_ingress/mean[21]$_SDFFE_PN0P_/D
   from mean               117.7 ps  lane[4].u_ingress/mean[21]$_SDFFE_PN0P_/QN -> lane[4].u_ingress/mean[21]$_SDFFE_PN0P_/D

Placed timing at SS is +91.5 ps, above the aim of +40 ps, and no endpoint
of the block lies below +40 ps or clock-gate enable below +160 ps
(make trial_2_0). trial_levels is the grade's RTL and the start of its
layout in build/flow_2_0. The registered enables of the aligner and capture
gates were in every RTL trial. Release 1.2's layout had no enable below
+40 ps at 0.833 ns, so they answer the derivative's miss and the plan
rather than a miss of this block's trial.

runs/peace_lpe_1200mhz_placed.png is the placement of trial_levels as run
grade_first lays it out (build/flow_2_0/3_2_place.odb), drawn by
flow/overview_picture.py with the cells coloured by unit. The lanes' ingress
logic sits under the carrier-recovery bus of its lane, between the history
banks, and the engines' multipliers fill the south half around their
accumulators, as in release 1.2.

Clock tree
----------

The grade's first tree was built on the trial_levels netlist with release
1.2's tree scripts and the grade's margins (run grade_tree_first). The
clock check counted 79.3 ps of clk skew on it, 0.7 ps inside the limit and
19 ps over the aim. Two last-level nets of the register tree at the north
edge, with 14 leaf buffers each, put their flops up to 42 ps after the
median flop, while the tree's midpoint estimate saw them close to the rest.
flow/clock_split.tcl now copies the driver of every such net whose latest
flop lies more than 20 ps after the median flop and moves the farther half
of its leaf buffers to the copy. In run grade_first it split two nets
(build/flow_2_0/reports/4_1_clock_split.rpt):

::

   median flop arrival at the slow corner 305.6 ps, nets split where their latest flop lay over 20 ps after it
     net                                  leaves  moved   before    after
     clknet_5_8__leaf_clk_regs                11      6     25.6     10.8
     clknet_5_16__leaf_clk_regs                6      3     20.8     10.6

The tree, the repairs and the hold cells of run grade_first
(build/flow_2_0/reports/4_1_cts.rpt):

::

   tree after repair and legalization
     clk   flops    6513 pins  insertion min  286.9  mean  307.2  max  326.2 ps  spread   39.3 ps
     clk   macros     42 pins  insertion min  294.3  mean  301.5  max  313.1 ps  spread   18.8 ps
     clk   all     skew   39.3 ps  insertion max  326.2 ps
   timing after repair
     slow  setup_wns_ns   0.037  setup_tns_ns     0.000  hold_wns_ns   0.024  hold_tns_ns     0.000
     fast  setup_wns_ns   0.150  setup_tns_ns     0.000  hold_wns_ns   0.013  hold_tns_ns     0.000
   hold_buffers         3789 cells, 308.9 um2, 3.86% of cell area

The earliest sink of the derivative lay 45 ps before its tree's earliest
flop because the tree stage's wire estimate and the extraction disagree
(runs/peace_lpe6.rst, section "Clock skew trace"). The grade keeps its
clock nets as the tree stage lays them: the routed ECO lays them again
under their rule, and no stage after the tree moves a clock buffer.

Global route
------------

The global route of run grade_first has no overflow (19.80% of the
resources used, 423,145 um) and meets setup at SS with +32 ps after its
repair (build/flow_2_0/reports/5_1_global_route.rpt):

::

   timing at global route, before repair
     slow  setup_wns_ns   0.028  setup_tns_ns     0.000  hold_wns_ns   0.022  hold_tns_ns     0.000
     fast  setup_wns_ns   0.146  setup_tns_ns     0.000  hold_wns_ns   0.009  hold_tns_ns     0.000
   timing at global route, after repair
     slow  setup_wns_ns   0.032  setup_tns_ns     0.000  hold_wns_ns   0.035  hold_tns_ns     0.000
     fast  setup_wns_ns   0.145  setup_tns_ns     0.000  hold_wns_ns   0.015  hold_tns_ns     0.000

One path limits it. frame_mark carries 550 ps of the period as its input
budget, counted from the mean arrival of the register tree, and the hold
repair put a delay cell on it, since at FF the reference lies 34 ps before
the capturing flop. At SS the reference lies 32 ps after it, so the same
cell costs setup there:

::

   Startpoint: frame_mark (input port clocked by clk)
   Endpoint: u_sequencer.input_mark$_SDFF_PN0_
    550.00  888.95 v input external delay
      3.54  892.50 v frame_mark (in)
     80.17  972.67 v hold9698/Y (HB3xp67_ASAP7_75t_R)
     30.52 1003.18 v hold9300/Y (BUFx4_ASAP7_75t_SL)
     23.22 1026.40 v input2267/Y (BUFx2_ASAP7_75t_L)
     28.96 1055.36 v _4482_/Y (AND2x2_ASAP7_75t_R)
             31.60   slack (MET)

Every other path of the functional mode has +80 ps or more at global
route, the lane-select and product paths of the engines and the mean's
recurrence from the top slice's copy of the shift among them.

Detailed route and routed ECO
-----------------------------

The detailed route of run grade_first ended with no violation after four
iterations. Its routed ECO first stopped 5 minutes into its route:

::

   [ERROR DRT-1231] Pin lane\[2\].u_ingress/mean\[7\]$_SDFFE_PN0P_/SE does not have access point

The pin's net, the scan-enable branch net5678 with 48 pins, was not among
the 1,279 nets that the ECO had rerouted, and no cell beside the flop had
moved or changed. A second route in the same session after catching the
stop ran a full pin access and then kept 491 violations through all 64
iterations, 119 of them at the gated branches' clock roots, so that retry
was dropped. The ECO instead removes the wires of the nets that
ECO_RELAY_NETS names before its route, and the grade names net5678. The
stage then routed clean (build/flow_2_0/reports/5_3_eco.rpt):

::

   timing on extracted parasitics, before the ECO
     slow  setup_wns_ns   0.045  setup_tns_ns     0.000  hold_wns_ns   0.010  hold_tns_ns     0.000
     fast  setup_wns_ns   0.151  setup_tns_ns     0.000  hold_wns_ns   0.005  hold_tns_ns     0.000
   design_cells_added  164
   design_cells_sized  94
   hold_buffers_added  455
   nets_rerouted       1279
   clock_nets_relaid   52, rule kept
   net_relaid          net5678, 48 pins
   router_violations   0

The leakage swap at the grade's threshold of 167 ps moved 7,504 of the
13,725 SLVT logic cells to LVT and left setup and hold unchanged, and the
slew stage found no pin over its limit:

::

   timing on the route's extraction, after the swap
     slow  setup_wns_ns   0.045  setup_tns_ns     0.000  hold_wns_ns   0.035  hold_tns_ns     0.000
     fast  setup_wns_ns   0.151  setup_tns_ns     0.000  hold_wns_ns   0.015  hold_tns_ns     0.000
   drivers of pins over 288.0 ps at either corner: 0

The final database, timed on its own extraction with scan_en free
(build/flow_2_0/reports/6_final.rpt):

::

   timing on extracted parasitics, functional mode with scan_en free
     slow  setup_wns_ns   0.043  setup_tns_ns     0.000  hold_wns_ns   0.035  hold_tns_ns     0.000
     fast  setup_wns_ns   0.151  setup_tns_ns     0.000  hold_wns_ns   0.008  hold_tns_ns     0.000
   hold_into_register_files  fast    0.008 ns  engine[1].u_engine/u_accumulator.u_macro/wdata_in[1]

runs/peace_lpe_1200mhz_overview.png is the final database, drawn by
flow/overview_picture.py.

Sign-off (run signoff_20)
-------------------------

``make -j 3 views view_signoff=`` built the hand-off views from the final
database of run grade_first with every view check passing, ``make
views-commit view_signoff=`` copied the text views into views/, and
``signoff run signoff/peace_lpe_1200mhz.toml -j 8 --record`` then signed
the grade off (build/signoff/peace_lpe_1200mhz, figures in
runs/signoff.csv):

::

   PASS  slack        42 of 42 items passed, 145 s
   PASS  frozen       4 of 4 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 278 s
   PASS  power        4 of 4 items passed, 344 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 688 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS peace_lpe_1200mhz: 31 passed; not applicable: antenna, levels, record

The run's own items:

::

   setup/func/SS   0.043162 ns (at least 0), frame_mark to u_sequencer.input_mark$_SDFF_PN0_/D
   setup/shift/SS  0.18872 ns (at least 0), rst_n to lane[4].u_ingress/mean[2]$_SDFFE_PN0P_/D
   hold/func/FF    0.007872 ns (at least 0), engine[1].u_engine/write_data[1]$_DFF_P_/QN to engine[1].u_engine/u_accumulator.u_macro/wdata_in[1]
   hold/shift/FF   0.007872 ns (at least 0), engine[1].u_engine/write_data[1]$_DFF_P_/QN to engine[1].u_engine/u_accumulator.u_macro/wdata_in[1]
   total           183.4 mW on the run test=workload, mode func, corner TT
   drop/VDD        1.6684 % (at most 3), 11.7 mV at clkbuf_macro_10 (71.604, 90.99)
   drop/VSS        1.7274 % (at most 3), 12.1 mV at clkbuf_macro_6 (17.874, 90.72)
   pairs_per_us    9.3788 (at least 9.37)
   frozen          ports, pins, pin_order, outline: 0 changes against release 1.2's final database

Setup at SS is +43 ps, 13 ps above the aim, and still limited by the
frame_mark path of the global route. Hold at FF is +7.9 ps against the
aim of +12 ps: the ECO repaired every endpoint to 15 ps on the route's
extraction, and the final extraction after fill took one accumulator
write-data input of engine 1 to 7.9 ps. The limit is met, the aim is not,
and the miss stands in the README's open items.

Power by the run's own split, summed over its instance table
(power/instances.tsv) with its clock and sequential groups, against
release 1.2's run signoff_13:

==========================================  ==============  ==============
part                                        release 2.0     release 1.2
==========================================  ==============  ==============
clock tree and clock gates                  5.98 mW         4.81 mW
flops                                       4.91 mW         4.01 mW
other standard cells                        0.46 mW         0.39 mW
register files, their own Liberty power     138.18 mW       115.70 mW
register files, the sweep power added       33.84 mW        28.20 mW
total                                       183.36 mW       153.11 mW
==========================================  ==============  ==============

Every part grows about as the clock, by a factor of 1.2. The standard
cells leak 0.118 mW, 0.092 mW of it in the cells outside the clock network
and the flops.

Own checks
----------

``make own-checks`` on the final database of run grade_first passed:

::

   pass  insertion-clk    309.7 ps at lane[6].u_aligner/aligned[54]$_SDFF_PP0_/CLK, earliest sink 256.0 ps, limit 350 ps
   pass  skew-clk         53.7 ps from lane[0].u_history/write_data[58]$_DFF_P_/CLK (256.0) to lane[6].u_aligner/aligned[54]$_SDFF_PP0_/CLK (309.7), flop mean 289.0 ps, macro pin mean 279.6 ps over 42 pins, limit 80 ps
   pass  hold-area        4.25% of cell area: 4323 hold buffers of 342.1 um2 in 8056.5 um2, limit 10%
   pass  slvt-share       10.49% SLVT of 61756 logic cells (LVT 20719, RVT 34560, SLVT 6477, SRAM 0; left out 260589 tap, fill and decap, 1353 tie, 21 macros)
   pass  reserved-m7      1139 tracks at 0.016 + 3k x 0.064 um, 10134 M7 shapes, 0 within 0.048 um of a reserved track
   FOUR-STATE PASS: irq, pready, pslverr, prdata and scan_out known from 20.0 ns to 1437.8 ns, 50 reads after both resets, rst_n alone and presetn alone, 4 of them RECORD reads with OKAY
   pass  scan-shift       16 of 16 chains shift 64 bits through at 10 ns, 6643 scan flops
   own checks passed

The skew of 53.7 ps meets the aim of 60 ps, and the insertion of 309.7 ps
misses the aim of 300 ps by 9.7 ps, within the limit of 350 ps. The
earliest sink lies 30.9 ps before the tree's earliest flop at the clock
stage (286.9 ps). The derivative's trace put such a gap down to the tree
stage's wire estimate against the extraction; this layout's was not traced.

scripts/eco_nets.tcl lists 713 cells that the ECO added or resized and
their 1,277 nets, and scripts/clock_spacing.tcl measures them on the final
database:

::

   layer    default_um      rule_um   pieces   closer   nearest_um
   M1            0.018        0.036     2649        0        0.054
   M2            0.018        0.036     9581        1        0.018
   M3            0.018        0.036     8906        0        0.044
   M4            0.024        0.048     3438        0         0.05
   M5            0.024        0.048     1008        0         0.05
   M6            0.032        0.064      363        0        0.096
   closer than the rule  1 of 25972 pieces of 1277 nets

The one piece is an M2 segment of lane 6's history write data, 0.018 um
from the root of that lane's capture clock, at the layer's default
spacing. The aim was 0, and the derivative reached it. The piece stands as
a listed miss.

``make views`` then compared the standalone constraints with the sign-off
run on all 30,070 endpoints, within 0.005 ps.
