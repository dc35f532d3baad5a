Scan stitching and clock tree
=============================

These runs start from the five-engine placement with the lane and engine
modules kept (run five_kept, 57,043 placed cells, setup slack +0.164 ns at
ideal clocks). Figures are at the slow corner (SS, 0.63 V, 100 C) unless
marked FF, with placement parasitics, clock wires estimated on M5 and the
scan enable left free. Clock arrival is taken midway between the early and
the late arrival, as sign-off counts it, from the clk port with its BUFx2
driving cell. The register files have a typical view only, so every figure
that involves a macro pin is an estimate.

Scan chains
-----------

The stage 3_3_scan_stitch stitched the 6,531 SDFH flops into 16 chains. The
pclk domain has 134 scan flops and takes one chain (chain 8, whose pins are
the pair nearest the APB unit). The clk domain fills the other 15 chains
with 426 or 427 flops each, cut by x into strips of equal flop count. Each
chain climbs the west half of its strip row by row and returns down the east
half, so that both ends lie near the south edge. The 14 synchronizer flops
stay plain flops and are on no chain. Each flop passes on its QN, so chains
of odd length (2, 4, 6, 9, 11, 13 and 15) show scan_in inverted at scan_out.
The chain list for the scan shift simulation is written beside the report.
No placed cell moved: the port buffers were legalized with a largest move
of 0.3 um, and repair_design found nothing to repair.

Clock tree
----------

The first tree hung each macro's clock pins on the leaf buffer nearest to
them, chosen by name (``clkbuf_leaf_N_clk``). Those buffers turned out to
belong to the tree that the builder makes for the 21 clock gates, which it
treats as macro sinks of clk:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 21 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3044 sinks.

Each register-file clock pin is 25 fF, as much as 50 flop clock pins, so
42 of them on the gates' tree delayed every gated branch. The arrival at the
flops spread from 334 to 753 ps, and hold repair afterwards left setup at
-0.316 ns.

The leaves were then chosen by structure instead: a free leaf drives flops
and sees the clk port through buffers alone. That brought the skew to
79.5 ps, but the macros arrived at 349 to 379 ps, since two macros on one
leaf loaded it like a hundred flops. Each macro now gets a BUFx12 of its
own, 3 um outside its pin edge, driven by the net that feeds the nearest
free leaf, so it sits at the leaves' depth. Last, the clock gates were
swapped from RVT to their LVT twins and the root buffer from BUFx24 to
BUFx16f, whose smaller input is quicker behind the port's BUFx2.

=====================================  ========  =========  =========  ========
clk domain, slow corner                leaf by   free leaf  macro      LVT gate,
                                       name                 buffer     BUFx16f
=====================================  ========  =========  =========  ========
flop arrival, min to max (ps)          334-753   299-373    302-341    280-324
macro pin arrival, min to max (ps)     239-569   349-379    339-354    319-334
skew over flops and macro pins (ps)    514.5     79.5       52.3       53.4
largest insertion delay (ps)           753.3     379.0      353.9      333.7
hold buffers, cells                    6,858     5,689      5,454      5,163
hold buffer area (% of cell area)      8.20      6.85       6.58       6.26
setup WNS after repair (ns)            -0.316    +0.092     +0.092     +0.099
hold WNS after repair, SS / FF (ns)    -0.098 /  +0.021 /   +0.021 /   +0.029 /
                                       -0.198    +0.014     +0.014     +0.014
=====================================  ========  =========  =========  ========

The last column is the committed stage. The pclk tree serves 144 sinks with
2.7 ps of skew and 102 ps of insertion. The skew target of 80 ps and the
insertion limit of 350 ps are met, as is the plan's aim of 60 ps of skew.
The plan's aim of 300 ps of insertion is met on average (299 ps at the
flops) but not at the latest pin (334 ps). The macros arrive about 28 ps
after the mean of the flops.

Hold repair ran at both corners with a margin of 15 ps on top of the 8 ps
uncertainty. It found 4,026 endpoints, most of them macro inputs with their
50 ps hold and scan inputs fed straight from a neighbour's QN:

::

   [INFO RSZ-0046] Found 4026 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5163 hold buffers.

The hold buffers are mostly HB1xp67 delay cells, which the flow frees from
the platform's list for this purpose. They hold 512.3 um2, 6.26% of the
8,189.6 um2 of cells, against the limit of 10%. The count is three times
the plan's estimate of 1,700 inputs, because the scan inputs need them as
well.

Not checked here: the clock slew limit at typical, the port registers'
spread around the mean arrival, and the shift mode, which sign-off times
with scan_en held at 1. Skew, insertion and hold-buffer area are measured
again by the project's own checks on the routed database.

Flow report and project checks
------------------------------

The clock-tree stage and the project's check (``make check-clock-tree``)
measure skew and insertion in different ways, and both were read on the
same tree database of run five_clean (stage 4_1_cts, placement parasitics).

=====================================  ==============  ===============
clk domain, slow corner                stage report    project check
=====================================  ==============  ===============
arrival taken at each sink             midway between  early and late
                                       early and late  kept apart
on-chip variation derates              applied         removed
skew over flops and macro pins (ps)    50.2            66.9
largest insertion delay (ps)           332.8           339.3
=====================================  ==============  ===============

The stage report takes each sink's arrival midway between its early and late
arrival, so the derates cancel. The project check compares the latest late
arrival with the earliest early one, which adds the spread between the
timer's minimum and maximum delays at both ends of the tree and makes it the
stricter reading. The 80 ps and 350 ps limits are judged on the check's
figure.

The hold-buffer figures also differed in run five_kept (3.83% against
6.26%). The check counted only buffers named ``hold<N>`` at the top level,
while the repair names those it puts inside a kept lane or engine module
``lane[N].u_history/hold<N>`` and so on. With that fixed, the check and the
stage report agree on the tree database of run five_clean: 5,169 buffers,
513.0 um2, 6.26% of cell area.
