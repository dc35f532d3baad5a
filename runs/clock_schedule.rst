Clock schedule and hold repair (release 1.2)
============================================

Release 1.2 lays the block out again from release 1.1's RTL to take the
hold-buffer area down at its causes. The classes of runs/hold_diagnosis.rst
set the order of the work: scan inputs held 3,077 buffers (314.0 um2),
register-file inputs about 1,870, the carrier port registers 1,686 and the
rest 937. Every trial below started from the same database,
build/flow_1_2/3_3_scan_stitch.odb, which release 1.2's stages build from
the resynthesised RTL of release 1.1 with release 1.0's scripts. Each ran
flow/clock_tree.tcl at 7 or 8 threads with the settings named, into a
scratch folder, and was judged by the clock-tree report (arrivals at the
slow corner on placement estimates, midway between early and late) and by
the hold cells that the stage added.

The trials
----------

=====================  =============================================  ======  ======  ======  =====
trial                  change against the one before it               skew    hold    um2     share
                                                                      (ps)    cells           (%)
=====================  =============================================  ======  ======  ======  =====
cts_stock              release 1.0's tree and repair, 15 ps for all   70.0    5,543   552.2   6.69
cts_climb3             macro buffers up to three levels, chains        66.3    2,915   293.3   3.67
                       restitched along the tree
cts_climb1             macro buffers one level up                     59.6    3,313   332.5   4.14
cts_balance1           gated branches balanced                        36.1    3,338   333.9   4.15
cts_balance3           balanced, macros up to three levels            60.9    2,966   296.7   3.71
cts_sized20            one level, macro buffers sized to the target,  38.8    5,121   372.5   4.61
                       margins 20, 20 and 15 ps, cells shrunk after
                       each class
cts_sized20_climb2     the same with two levels                       51.2    4,849   356.7   4.42
cts_ports15            cts_sized20 at 15 ps for all, port registers   55.5    4,318   326.1   4.06
                       15 ps ahead of the mean arrival
cts_ports25            port registers 25 ps ahead                     55.3    4,415   329.6   4.10
cts_final              cts_sized20 at 15 ps for all, cells shrunk     38.8    3,318   268.2   3.36
                       once all classes are repaired
cts_final_ports15      cts_final with the port registers 15 ps ahead  55.5    3,319   267.9   3.36
cts_margin20           cts_final at 20, 20 and 19 ps                  38.8    6,590   458.8   5.7
=====================  =============================================  ======  ======  ======  =====

The skew column is the spread of all clk sinks in the stage's report. The
project's check reads it from the late arrival of the latest sink to the
early arrival of the earliest, under the 5% derates, which adds about
18 ps (63.8 ps against 46.3 ps in release 1.0).

What decided each step
----------------------

**The tree itself.** On release 1.2's placement the tree builder chained
the history capture gates of lanes 0 to 3 behind one another, and lanes 2
and 3 came out about 40 ps after the median flop, so the stock tree had
70 ps of spread before any scheduling (cts_stock), where release 1.0's had
46 ps. flow/clock_balance.tcl removes a delay buffer whose flops are all
late by more than half its delay, and adds one ahead of a gate whose flops
are all that early. In cts_final it removed one and added one:

::

   median flop arrival at the slow corner 305.9 ps, arrivals below against it
   delay buffers removed
     delaybuf_4_clk          140     22.3     27.7     31.8
   delay buffers added ahead of a clock gate
     lane[7].u_history/u_capture_gate.u_cell              70    -27.8    -22.6

That took the spread from 59.6 to 36.1 ps (cts_climb1 against
cts_balance1).

**Scan chains.** flow/scan_restitch.tcl keeps each chain's flops and orders
them by leaf, from the latest leaf to the earliest. Every link then feeds
an SI from its own leaf or from a later one, and the report counts no link
into a later flop. The scan class fell from 1,482 cells in cts_stock to 175
in cts_balance1. The chains' estimated wire grew from 13,446 um to
25,795 um, since a chain now visits its leaves in the order of their
arrival and not of their place.

**Register-file clocks.** flow/clock_schedule.tcl aims each macro 20 ps
ahead of the mean arrival of the flops that launch into it. A climb of three
levels reached the target for most macros but loaded the upper nets, so
the flops below them arrived later and the spread reached 60.9 ps
(cts_balance3). One level and a sized buffer (BUFx10 to BUFx24) put every
macro within about 10 ps of its target at 36 to 39 ps of spread:

::

   clkbuf_macro_3    engine[3].u_engine/u_accumulator.u_macro/rclk   279.9   334.8     303.7 BUFx16f    285.6
   clkbuf_macro_13   lane[4].u_history/bank_even.u_macro/rclk        281.6   335.7     304.1 BUFx16f    288.8

**Smaller delay cells.** The repair inserts HB4xp67 (41.5 ps at FF for
0.102 um2) wherever it inserts, even where a few ps are needed.
flow/hold_repair.tcl swaps each new cell for the smallest of HB1xp67 to
HB4xp67 that keeps every path through it at its class's margin. Shrinking
after each class let a later class add cells where an earlier cell had
also carried its paths: the scan class added 1,096 cells in cts_ports15.
Shrinking once all classes were repaired, with every check on, gave
cts_final:

::

   hold cells of class macro: 1752 added, 172.0 um2, 1128 made smaller, 137.8 um2
   hold cells of class data: 1383 added, 141.1 um2, 568 made smaller, 118.6 um2
   hold cells of class scan: 183 added, 18.7 um2, 176 made smaller, 11.7 um2

**Port registers.** The carrier registers capture data whose minimum input
delay counts from the mean arrival. Moving their leaves one level up to land
15 or 25 ps ahead of the mean saved 7.5 um2 in their class and lost as much
in the register-file class, because the moved leaves loaded their parents
and the spread rose to 55 ps (cts_final_ports15 against cts_final). The
port registers were left where the tree puts them.

**Margins.** The diagnosis measured the loss from global route to the
extracted database at a median of -0.9 to 7.3 ps by class and a 1st
percentile of 4.9 to 10.7 ps (6.1 ps for scan inputs). A margin of 12 ps
plus the 1st percentile, 20, 20 and 19 ps, cost 458.8 um2 at the clock
tree alone (cts_margin20), because the restitched scan links sit at 15 to
25 ps of slack: 1,095 SI pins read below 16 ps and 2,436 below 19 ps in
cts_final. Release 1.2 therefore repairs at 15 ps, the target of 12 ps plus
the median loss with room, at the clock tree and again at global route, and
the routed ECO stage (5_3_eco) repairs the endpoints that extraction takes
below 12 ps, with its new cells shrunk the same way.

Global route
------------

The global-route stage of release 1.2 repaired 190 endpoints at 15 ps:

::

   hold repair of class macro at a margin of 15 ps
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   hold repair of class data at a margin of 15 ps
   [INFO RSZ-0046] Found 109 endpoints with hold violations.
   hold repair of class scan at a margin of 15 ps
   [INFO RSZ-0046] Found 78 endpoints with hold violations.
   hold cells of class macro: 3 added, 0.3 um2, 3 made smaller, 0.2 um2
   hold cells of class data: 109 added, 11.1 um2, 109 made smaller, 6.4 um2
   hold cells of class scan: 78 added, 8.0 um2, 78 made smaller, 4.6 um2

Release 1.0's global-route stage added 2,294 buffers (234 um2) at its 20 ps
margin. The route had no overflow, 432,653 um of global wire against
417,953 um in release 1.0, and setup +0.106 ns at SS on the global-route
estimates (release 1.0: +0.123 ns).

Routed ECO
----------

At 12 ps the routed ECO stage added 32 cells and left +10 ps at FF after its
own route. One endpoint, lane[4].u_history/bank_odd raddr_in[5], stayed at
+11.4 ps on the extracted wires at a margin of 12 ps and again at 15 ps,
because repair_timing did not take it up. The stage now repairs to 15 ps and
then gives each endpoint still below 15 ps on the extracted wires a delay
cell of its own, grown from HB1xp67 until the margin holds:

::

   timing on extracted parasitics, before the ECO
     fast  setup_wns_ns   0.310  setup_tns_ns     0.000  hold_wns_ns  -0.002  hold_tns_ns    -0.004
   hold_cells_mended   8
   hold_buffers_added  503
   hold_cells_shrunk   495
   nets_rerouted       999
   rule_restored       53 of 53 nets
   router_violations   0

The worst endpoints before the ECO were the heads of the restitched chains,
whose scan_in wires run to the latest leaf of each chain (scan_in[4] to
lane[2].u_ingress/word_power[12] at -2.3 ps). The route went from 331
violations to 0 in four iterations. 16 of the rerouted nets' wire pieces
lie closer to a clock wire than the rule (scripts/clock_spacing.tcl, section
below). The final database reads:

::

   slow  setup_wns_ns   0.137  setup_tns_ns     0.000  hold_wns_ns   0.030  hold_tns_ns     0.000
   fast  setup_wns_ns   0.307  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000

Result by class
---------------

scripts/hold_diagnosis.tcl on release 1.2's layout (build/flow_1_2, 177 s)
against release 1.0's. Skew is the median of capture minus launch clock
arrival at FF over the class's endpoints. The full tables are
runs/hold/five_margin_classes.tsv and runs/hold/release_1_2_classes.tsv.

============================  =================  =================  ========
class                         release 1.0        release 1.2        skew
                              cells, um2         cells, um2         1.0, 1.2
============================  =================  =================  ========
register-file inputs          1,869, 176.3       1,562, 124.0       44, 18
scan inputs                   3,077, 314.0       494, 29.9          25, 27
carrier port registers        1,686, 172.1       1,643, 133.5       26, 26
flop to flop and gate inputs  156, 15.8          138, 8.6
mixed                         781, 79.7          174, 12.7
total                         7,569, 758.1       4,011, 308.7
============================  =================  =================  ========

Release 1.2's 4,011 cells came 3,318 from the clock tree, 190 from global
route and 503 from the routed ECO. The project's check reads 3.85% of the
cell area, 308.7 of 8,014.3 um2. Where each class sits is drawn in
runs/peace_lpe_hold_1_0.png and runs/peace_lpe_hold_1_2.png: register-file
inputs red, scan inputs blue, carrier port registers green and the rest
orange, over the register files in grey.

The port registers kept most of their cells. Their minimum input delay
counts from the mean clock arrival, and they sit 26 ps after it at FF
through a branch that shares no path with the reference register. Clocking
them earlier loaded the tree more than it saved (cts_final_ports15), and
the shrinking alone took their area from 172.1 to 133.5 um2.

Spacing of the routed ECO's wires to the clock wires
----------------------------------------------------

The routed ECO takes the clock rule off its 53 nets before it routes and
puts it back after (runs/eco_route.rst). scripts/clock_spacing.tcl, run on
the final database for the 999 nets whose wires the ECO removed and routed
again, finds 16 of their 15,705 wire pieces closer to a clock wire than the
rule, each at the layer's default spacing:

::

   layer    default_um      rule_um   pieces   closer   nearest_um
   M2            0.018        0.036     6461        3        0.018
   M3            0.018        0.036     5196        5        0.018
   M4            0.024        0.048     1528        8        0.024
   closer than the rule  16 of 15705 pieces of 999 nets

They lie beside the clk net itself, one register leaf (clknet_1_0_0_clk_regs)
and the gated roots of the history capture clocks of lanes 4, 5 and 7 and of
lane 0's aligner. runs/hold/release_1_2_clock_spacing.txt lists each piece
with its box. They are left as routed and listed here: a reroute with the
rule on stalls on the rule's own markers of the first route, and the
spacing they keep is the kit's minimum, which DRC judges clean.

Shared fan-outs
---------------

The repair puts a delay cell in front of each load that needs one, and a
net whose loads all need delay then gets one chain for each load.
scripts/hold_fanout.tcl counts such nets on the final database of run
leakage_swap:

::

   hold cells        4011, chain heads 3220
   shared fan-outs   303 nets, 606 heads, at most 17.9 um2 to save
      302 nets  INVx1/A and SDFHx1/SI
        2 nets  NAND2x1/B and SDFHx1/SI
        1 nets  fakeregfile_64x64/wdata_in[56] and fakeregfile_64x64/wdata_in[56]

Every net with more than one chain head has two of them, and the listing
above sorts all 305 such nets by where their chains end. Most carry a
flop's output to the next flop's SI and, through a chain of their own, to
an inverter of the functional path. One carries a write-data bit to the
same pin of two register files. 303 of them have no other load. One cell
ahead of each such fan-out could save at most the area of the smaller head,
17.9 um2 or 0.22% of the cell area, so the repair was left as it is.

Setup against release 1.1
-------------------------

Release 1.2's worst setup path at SS is not release 1.1's.
scripts/path_compare.tcl timed both worst paths on both final databases of
run release_three, at SS with the functional constraints and each layout's
own SPEF:

::

   release 1.1 (build/flow/eco_record/7_3_final.odb)
   path  lane[7].u_ingress/remainder_mask[7]$_DFF_P_ to lane[7].u_ingress/mean[22]$_SDFFE_PN0P_  slack 307.49 ps
   path  lane[3].u_ingress/mean[16]$_SDFFE_PN0P_ to lane[3].u_history/write_data[48]$_DFF_P_  slack 157.65 ps
   release 1.2 (build/flow_1_2/6_final.odb)
   path  lane[7].u_ingress/remainder_mask[7]$_DFF_P_ to lane[7].u_ingress/mean[22]$_SDFFE_PN0P_  slack 138.88 ps
   path  lane[3].u_ingress/mean[16]$_SDFFE_PN0P_ to lane[3].u_history/write_data[48]$_DFF_P_  slack 190.66 ps

On release 1.2's worst path the clock takes 7.6 ps more than in release
1.1: the launching flop is clocked at 304.2 ps against 287.4 ps and the
capturing one at 263.0 ps against 255.0 ps, with 27.1 and 25.9 ps of
reconvergence credit. The data path takes 791.2 ps against 637.1 ps, and
its first four stages take 398.5 ps against 272.6 ps: the flop's QN drives
for 122.5 ps against 74.3 ps, a placement buffer adds 102.1 ps that release
1.1's path does not have, and the synthesis of the same ingress RTL gave a
cone of AND gates where release 1.1's netlist has an inverter and an
OA211. So the
19 ps by which setup fell from +0.158 to +0.139 ns comes from release 1.2's
own synthesis and placement of lane 7's ingress, and no more than 7.6 ps
of it from the clock tree. The macro schedule does not act on this path,
which neither starts nor ends at a register file.

Scan chain wire
---------------

The chain wire figures above, 13,446 um in the scan-stitch stage's order
and 25,795 um along the tree, are the sums of the was_um and wire_um
columns of the clock-tree stage's restitch report
(reports/4_1_scan_restitch.rpt), the Manhattan distance between the
centres of each pair of consecutive flops of a chain. The trials below ran
the clock-tree stage of release 1.2 on build/flow_1_2/3_3_scan_stitch.odb
with release 1.2's settings at three threads, each in a folder of its own
named after the trial, with the settings named added. Trial trial0, which
adds none, wrote a database and reports byte for byte equal to release
1.2's, and so did trial0b, the same run with the scripts in their final
form. The scan class is read from the stage's log, as in the trials
above: the endpoints that the scan pass found and the cells that it added.

=======  =========  ======  =======  ==========  ===========  ============
trial    leaf       link    chain    scan        scan cells,  all hold
         tolerance  slack   wire     endpoints   um2 after    cells,
         (ps)       (ps)    (um)     repaired    shrink       um2
=======  =========  ======  =======  ==========  ===========  ============
trial0   none       none    25,795   179         183, 11.7    3,318, 268.2
trial6   0.25       none    21,100   233         248, 16.1    3,402, 273.0
trial7   0.5        none    18,602   259         277, 17.9    3,436, 275.3
trial3   1          none    16,433   283         300, 19.2    3,464, 276.8
trial1   2          none    15,274   303         318, 20.5    3,493, 278.9
trial2   3          none    14,055   310         325, 21.1    3,502, 279.8
trial8   1          16      19,924   196         204, 13.2    3,339, 269.7
trial9   3          16      18,092   188         194, 12.4    3,331, 269.1
trial10  1          18      20,967   179         185, 12.0    3,315, 268.1
trial11  3          18      19,542   188         193, 12.4    3,327, 268.6
trial12  1          20      21,713   192         198, 12.9    3,326, 268.9
=======  =========  ======  =======  ==========  ===========  ============

With SCAN_LEAF_TOLERANCE alone, the next leaf is the nearest of those
whose mean arrival lies within the tolerance of the latest leaf still to
be visited. Even at 0.25 ps that grew the scan class by 54 endpoints. The
cells sit on the links between leaves. Counted on the trials' databases,
150 of the 815 links between leaves carry a delay cell in trial0, 205 in
trial6 and 252 in trial3, against 13 to 15 of the 5,700 links within a
leaf. A link within a leaf keeps the reconvergence credit of the whole
clock path, 28.0 ps at the fast corner on engine[4]'s product registers,
and the first links of chain 0 within a leaf sit at 15.5 to 16.4 ps of
hold slack on their falling edge. A link between leaves loses the credit
of the path below their common buffer. On that path this is 3.4 ps
between two leaves of one parent and 14.4 ps between leaves behind two
clock gates, so such a link needs the drop in arrival that the strict order
gives it.

SCAN_LINK_SLACK therefore admits a nearer leaf only where the link into it
is estimated to keep that much hold slack at the fast corner. Each SI pin's
hold requirement is read on the scan-stitch stage's chains, for each edge,
as its arrival less its slack, plus the credit of the common clock path of
the link that feeds it there. A new link's slack is the earliest arrival at
the launching QN less that requirement, less the credit of the new pair's
common path, which is the late less the early arrival at the fast corner
at the output of their deepest common buffer. Where no leaf in the window
qualifies, the latest leaf follows as in release 1.2. A first version
without the credit (trials trial4 and trial5, flop by flop, with a floor of
17 ps) put 2,307 of trial4's 6,515 links below the floor, since links
within a leaf sit near 15.5 ps, and took the link of best estimate there,
wherever it lay. It gave 39,596 um and 801 endpoints and was dropped.

Trial trial10 (SCAN_LEAF_TOLERANCE=1, SCAN_LINK_SLACK=18) takes the wire
from 25,795 to 20,967 um and repairs the same 179 scan endpoints as
release 1.2. The scan pass added two cells more (185 against 183, 0.3 um2
after the shrink), while the stage as a whole added three hold cells fewer
(3,315, 268.1 um2). The scan class moves by about ten endpoints between
neighbouring settings (trial12, with the higher floor, repaired 192), so
the two cells are within that spread. The tree and the timing after repair
are those of trial0, and the cell area after repair is 7,973.4 um2 against
7,973.6 um2:

::

   leaves_in_order     455, where no leaf nearer kept 18 ps
   hold cells of class scan: 185 added, 18.9 um2, 176 made smaller, 12.0 um2
   fast  setup_wns_ns   0.320  setup_tns_ns     0.000  hold_wns_ns   0.014  hold_tns_ns     0.000
   cell_area_um2        7459.6 before the tree, 7973.4 after repair

Of the 815 links between leaves, 455 follow the arrival order and 360 go
to a nearer leaf. Release 1.2's layouts keep the strict order, since
neither setting is given to them. The trials stop at the clock tree, so the
scan wire after routing and the routed ECO's scan cells with the new order
were not measured.
