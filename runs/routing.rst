Routing and final views
=======================

The layout that sign-off judges is run five_margin: the five-engine design
with the pair engine's products kept as registers and the strengthened
supply grid, built from a clean checkout through every stage of
flow/flow.mk, with the hold margin taken at global route. Its stages up to
the clock tree gave the same databases as run five_grid. Timing is in the functional mode with the scan enable left free, at
the slow (SS) and fast (FF) corners with 5% OCV derates. The register files
have a typical view only, so slack on their pins is an estimate. The run
five_grid and five_clean before it are described where they differ.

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

Setup and hold were met before repair. The hold repair then worked to its
20 ps margin and added 2,294 buffers, which the incremental global route
took without overflow.
The congestion map is peace_lpe_congestion.png in this folder (the GUI's
routing heat map, white at 0% and red at 100%, macros outlined in grey). The
lane-select band between the history and engine rows is the busiest area,
and the macros show as full because their obstructions block M1 to M4.

Detailed route
--------------

The router converged in seven iterations with 8 threads, in 35 minutes and
at most 20.9 GB:

::

   [INFO DRT-0199]   Number of violations = 15251.
   [INFO DRT-0199]   Number of violations = 1800.
   [INFO DRT-0199]   Number of violations = 1065.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 324076 um.
   Total number of vias = 606638.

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
lane[1].u_ingress/phase[33], so five_grid was finished with a margin of 0 ps
and signed off at +4.0 ps of hold at FF.

Run five_margin repairs hold to 20 ps at global route and to 10 ps in the
ECO stage, which now routes again the net of a pin that DRT-1231 names.
hold_margin.rst gives the diagnosis and the figures. On five_margin the ECO
found no endpoint inside its margin and added nothing.

Results
-------

The final stage extracts the routed database with the platform's rules and
reads the parasitics for both corners. The figures are those of five_margin,
with five_grid's in brackets where they differ.

=====================  =========  ============  ============  ============
figure                 clock      global        final,        final,
                       tree       route         SS            FF
=====================  =========  ============  ============  ============
setup WNS (ns)         +0.152     +0.123        +0.158        +0.318
                                                (+0.163)
setup TNS (ns)         0.000      0.000         0.000         0.000
hold WNS (ns), FF      +0.014     +0.019        +0.029        +0.012
                                  (+0.012)      (+0.015)      (+0.004)
overflow                          0
router violations                               0
cell area (um2)        8,167.3    8,401.4       8,401.4
                                  (8,167.3)     (8,167.3)
=====================  =========  ============  ============  ============

The hold row gives FF for the clock tree and global route, and each corner for the final columns. The fill stage placed 251,183 filler cells of the
three threshold flavours, without decap cells. The final views are
6_final.odb, 6_final.def, 6_final.v (without fill and tap cells),
6_final.spef and 6_final.gds. The GDS is streamed by KLayout with the
platform's layer map and the kit's cell layouts kept as instances. The two
register files have no layout in the kit and stay empty cells, and the
reserved-track obstructions (M7 BLK) are not streamed. The routed picture,
peace_lpe_routed.png, is drawn from that GDS by flow/gds_picture.py, the
placed picture peace_lpe_placed.png by stage 3_2_place and the congestion
map by stage 5_1_global_route.
