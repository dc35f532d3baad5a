Routing and final views
=======================

This run continues from the committed clock tree of run five_kept (63,549
cells, 8,189.6 um2). Timing is in the functional mode with the scan enable
left free, at the slow (SS) and fast (FF) corners with 5% OCV derates. The
register files have a typical view only, so slack on their pins is an
estimate.

Global route
------------

Signals were routed on M2 to M7 and clocks on M4 to M7. The reserved M7
tracks and the power straps enter the router as obstructions. The layer
adjustments keep room for pin access on M2 (0.45) and its vias on M3
(0.30), and cut M4 to M7 by 0.15 only, since M4 and M6 carry the
lane-select bus. The first pass left no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              350669        144999           41.35%             0 /  0 /  0
   M3              593608        198789           33.49%             0 /  0 /  0
   M4              558204        111286           19.94%             0 /  0 /  0
   M5              600116         48905            8.15%             0 /  0 /  0
   M6              444289         43302            9.75%             0 /  0 /  0
   M7              333817          1184            0.35%             0 /  0 /  0
   Total          2880703        548465           19.04%             0 /  0 /  0

Setup and hold were met before repair. The hold repair, which works to a
margin of 10 ps, added seven buffers and took the FF hold slack from +0.008
to +0.010 ns. The congestion map is
peace_lpe_congestion.png in this folder (the GUI's routing heat map, white
at 0% and red at 100%, macros outlined in grey). The lane-select band
between the history and engine rows is the busiest area, and the macros
show as full because their obstructions block M1 to M4.

Detailed route
--------------

The router converged in six iterations with 8 threads:

::

   [INFO DRT-0199]   Number of violations = 14695.
   [INFO DRT-0199]   Number of violations = 1679.
   [INFO DRT-0199]   Number of violations = 1007.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 318479 um.
   Total number of vias = 597008.

It took 32 minutes and peaked at 20.4 GB. M7 carries 674 um of signal
wire. The fill stage then placed 251,443 filler cells of the three
threshold flavours, without decap cells.

Results
-------

The final timing is on parasitics extracted with the platform's rules,
read for both corners.

=====================  =========  ===========  ===========  ===========
figure                 clock      global       final,       final,
                       tree       route        SS           FF
=====================  =========  ===========  ===========  ===========
setup WNS (ns)         +0.099     +0.089       +0.098       +0.278
setup TNS (ns)         0.000      0.000        0.000        0.000
hold WNS (ns)          +0.029     +0.020       +0.018       +0.008
overflow                          0
router violations                              0
cells                  63,549     63,556       63,556
cell area (um2)        8,189.6    8,190.3      8,190.3
utilization (%)        58.62      58.62        58.62
=====================  =========  ===========  ===========  ===========

The clock-tree and global-route hold columns are SS, and their FF hold was
+0.014 and +0.010 ns. SLVT cells are 22.7% of cells. The final views are
6_final.odb, 6_final.def, 6_final.v (without fill and tap cells),
6_final.spef and 6_final.gds. The GDS is streamed by KLayout with the
platform's layer map and the kit's cell layouts kept as instances. The two
register files have no layout in the kit and stay empty cells, and the
reserved-track obstructions (M7 BLK) are not streamed. The reserved-track
check of the project passed on that GDS:

::

   pass  reserved-m7      1139 tracks at 0.016 + 3k x 0.064 um, 2647 M7 shapes, 0 within 0.048 um of a reserved track

Not run: sign-off itself (timing in the shift mode, the decks, the grid and
drop), the scan shift simulation and the other checks of the project on the
final database. The FF hold slack of 8 ps leaves little of the 4 to 6 ps
that flat timing at the top costs.
