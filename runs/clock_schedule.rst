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
