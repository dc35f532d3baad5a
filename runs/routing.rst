Routing and final views
=======================

The layout that sign-off judges is run five_grid: the five-engine design
with the pair engine's products kept as registers, built from a clean
checkout through every stage of flow/flow.mk, with the strengthened supply
grid. Timing is in the functional mode with the scan enable left free, at
the slow (SS) and fast (FF) corners with 5% OCV derates. The register files
have a typical view only, so slack on their pins is an estimate. The run
before it, five_clean, had the old grid and is described where it differs.

Global route
------------

Signals were routed on M2 to M7 and clocks on M4 to M7. The reserved M7
tracks and the power straps enter the router as obstructions. The layer
adjustments keep room for pin access on M2 (0.45) and its vias on M3
(0.30), and cut M4 to M7 by 0.15 only, since M4 and M6 carry the
lane-select bus. The denser M7 straps of the new grid took 14% of the M7
resource and left its signal use under half a percent. The first pass left
no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              350616        143667           40.98%             0 /  0 /  0
   M3              593629        197007           33.19%             0 /  0 /  0
   M4              558214        112514           20.16%             0 /  0 /  0
   M5              587302         48923            8.33%             0 /  0 /  0
   M6              443364         44541           10.05%             0 /  0 /  0
   M7              287843          1340            0.47%             0 /  0 /  0
   Total          2820968        547992           19.43%             0 /  0 /  0

Setup and hold were met before repair, and the repair found nothing to do.
The congestion map is peace_lpe_congestion.png in this folder (the GUI's
routing heat map, white at 0% and red at 100%, macros outlined in grey). The
lane-select band between the history and engine rows is the busiest area,
and the macros show as full because their obstructions block M1 to M4.

Detailed route
--------------

The router converged in seven iterations with 8 threads, in 32 minutes and
at most 21.0 GB:

::

   [INFO DRT-0199]   Number of violations = 14981.
   [INFO DRT-0199]   Number of violations = 1790.
   [INFO DRT-0199]   Number of violations = 1034.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 318316 um.
   Total number of vias = 592955.

The stage writes the database first and then the extracted parasitics that
the ECO stage reads, since extraction drops the router's patches from the
database in memory.

Hold ECO
--------

Stage 5_3_eco reads the routed database with those parasitics, repairs hold
at both corners, places only the new buffers and routes their nets again. On
five_clean it worked to a margin of 10 ps, found three endpoints inside it
(the worst at +7.3 ps at FF), inserted three buffers and routed them with no
violation. On five_grid the same margin gave five buffers, and the router
stopped twice with DRT-1231 on the scan enable pin of
lane[1].u_ingress/phase[33], the second time after the nets of every cell
within 3 um of the new buffers had been routed again as well. The stage now
repairs only endpoints that miss, and on five_grid there were none: the
worst hold slack was +4.0 ps at FF, from u_command.bin_read_index[7] to the
accumulator macro of engine 0. That leaves less than the 4 to 6 ps that flat
timing at the top can cost, and it is listed as a weakness in the README.

Results
-------

The final stage extracts the routed database with the platform's rules and
reads the parasitics for both corners.

=====================  =========  ===========  ===========  ===========
figure                 clock      global       final,       final,
                       tree       route        SS           FF
=====================  =========  ===========  ===========  ===========
setup WNS (ns)         +0.152     +0.123       +0.163       +0.318
setup TNS (ns)         0.000      0.000        0.000        0.000
hold WNS (ns)          +0.025     +0.022       +0.015       +0.004
overflow                          0
router violations                              0
cell area (um2)        8,167.3    8,167.3      8,167.3
=====================  =========  ===========  ===========  ===========

The clock-tree and global-route hold columns are SS, and their FF hold was
+0.014 and +0.012 ns. The fill stage placed 251,183 filler cells of the
three threshold flavours, without decap cells. The final views are
6_final.odb, 6_final.def, 6_final.v (without fill and tap cells),
6_final.spef and 6_final.gds. The GDS is streamed by KLayout with the
platform's layer map and the kit's cell layouts kept as instances. The two
register files have no layout in the kit and stay empty cells, and the
reserved-track obstructions (M7 BLK) are not streamed. The routed picture,
peace_lpe_routed.png, is drawn from that GDS by flow/gds_picture.py, the
placed picture peace_lpe_placed.png by stage 3_2_place and the congestion
map by stage 5_1_global_route.
