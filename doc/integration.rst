Peace-LPE integration notes
===========================

Peace-LPE is the longitudinal power profile estimator of the 400G subcarrier
coherent DSP, which correlates the power of one subcarrier with the phase
residual of another over 256 symbol delays to estimate the launch power of
the link against distance. It is delivered as one hard ASAP7 block for the
receive side of the DSP top, behind carrier recovery, and its ports and
registers are specified in the interface specification.

Placement
---------

The block is a rectangle of 218.700 x 109.350 um (23,914.8 um2), exactly 2:1
and frozen with the RTL, with a core of 214.380 x 107.190 um inset 2.160 um
east and west and 1.080 um north and south. It is placed in R0 with its
north long edge against carrier recovery, since any other orientation
reverses the lane order or moves the bus off that edge. With the kit's track
grids at the top, its x origin must be a multiple of 0.192 um, so that its M5
pins and reserved M7 tracks fall on the top's tracks. It holds 21 register
files: 16 history banks (fakeregfile_64x64), two per lane in lane order, in
a row at y = 65.040 um, and 5 accumulators (fakeregfile_128x64), one per
pair engine, in a row at y = 9.072 um.

Pins
----

Every signal pin is an M5 rectangle of 0.024 x 0.288 um on the die edge,
centred on an M5 track, and pins of one group are 0.192 um (four tracks)
apart. Positions are pin centres in um from the die's west edge. The north
edge holds the 897 pins of the carrier-recovery bus, lane 0 at the west end,
each lane above its own history banks. Within lane l the power bits run west
to east from cr_power[64l] to cr_power[64l+63], then the phase bits from
cr_phase[48l] to cr_phase[48l+47], so symbol 0, the earliest, is the
westmost byte. cr_valid stands alone at x = 109.356, between lanes 3 and 4.

============  =======  =======  =======  =======  =======  =======  =======  =======
north lane    0        1        2        3        4        5        6        7
============  =======  =======  =======  =======  =======  =======  =======  =======
first pin     2.364    29.148   55.932   82.764   109.548  136.332  163.116  189.948
last pin      23.676   50.460   77.244   104.076  130.860  157.644  184.428  211.260
============  =======  =======  =======  =======  =======  =======  =======  =======

=====================  ============================================================================
x of the pin centres   south edge, west to east
=====================  ============================================================================
6.972 to 74.892        scan_in[c] and scan_out[c] for c = 0 to 7, a pair every 9.648 um
89.628 to 106.140      presetn, pclk, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr
109.356                clk
112.332 to 112.908     rst_n, frame_mark, irq, scan_en
125.436 to 210.828     scan_in[c] and scan_out[c] for c = 8 to 15, a pair every 12.144 um
=====================  ============================================================================

Each scan_out lies 0.384 um east of its scan_in, and the buses run from bit 0
in the west.

Reserved M7 tracks
------------------

M7 is vertical, with the kit's tracks at x = 0.016 + 0.064n um from the
block's west edge. Every third track (n = 0, 3, 6 and so on) belongs to the
top over the full die height, 1,139 tracks at x = 0.016 + 0.192k um for
k = 0 to 1,138. The block draws no shape, power included, within the M7
spacing of a minimum-width wire (0.032 um) centred on a reserved track, and
its own M7 straps and wires use the other two tracks of each group. The top
crosses the block on M7 alone, since M6 and M8 over it belong to the block.
The obstructions that keep the block's router off the reserved tracks are
neither streamed into the GDS nor written into the abstract, which shows the
tracks free beside the block's own M7 shapes as drawn. ``make views``
keeps the abstract only once a check has found the tracks free in it, and
checks the GDS alike.

Power
-----

The VDD and VSS pins are the block's M8 and M9 straps, which feed M7 straps
in pairs every 1.344 um, M5 and M6 straps every 5.4 um (M5 every 1.8 um over
the register files) and the M1 and M2 rails.

=====  ==========  ========  ===========  ==============  =================================
layer  direction   width     pitch        shapes a rail   extent
=====  ==========  ========  ===========  ==============  =================================
M9     vertical    1.600 um  10.800 um    20              core height, y = 1.071 to 108.279
M8     horizontal  1.600 um  10.800 um    10              core width, x = 2.160 to 216.540
=====  ==========  ========  ===========  ==============  =================================

The first VSS and VDD straps start at x = 5.360 and 8.560 um on M9 and at
y = 2.280 and 5.480 um on M8. The top joins these shapes on the same layer,
for example with M9 straps of its own at the same x that run on past the
north and south edges.

The static drop limit of 3% of the supply on each rail (about 21 mV at the
typical 0.70 V) covers block and top together, since their drops add.
Sign-off took the power of the sustained bench workload at the typical
corner (153.2 mW) and fed each rail with an ideal supply over
its 20 pin shapes on M9. The block's own drop, an estimate, is
1.28% (8.9 mV) on VDD and 1.42%
(9.9 mV) on VSS, and the top's grid may drop the rest of the
3% on each rail, counted at the block's M9 pin shapes.

Clocks
------

clk (1.0 GHz) and pclk (200 MHz) are asynchronous, and the block resolves
every crossing between them inside (two-flop synchronizers and data held
under a handshake), so the top does not relate them. Both trees are built
inside, and the clk tree serves the flops and the 42 clock pins (rclk and
wclk) of the register files together, with no intended offset at the macros.

======================================  ========  ========
mean arrival at the registers (ps)      SS        FF
======================================  ========  ========
clk                                     275.4     161.1
pclk                                    94.2      54.5
======================================  ========  ========

The mean arrival averages every register's arrival after the clock port
edge, each taken midway between early and late under the derates, as
sign-off counts it (run whole_fourth). At SS the latest clk arrival at any
flop or macro clock pin is 315.6 ps and the spread from the earliest 63.8
ps, against limits of 350 ps and 80 ps, and pclk arrives within 88.6 to
100.1 ps (project check check-clock-tree on run five_margin, without
derates). The clk figures include the register-file pins and are estimates.

The clock-arrival report has a row for each register-file clock pin at SS
and at FF. It gives the pin's arrival after the clk port edge and, for the
clk flops that launch into the pin's inputs and those that capture its
outputs, their count, earliest and latest arrival, and worst setup and hold
slack. A write clock drives no output, so it has no capturing flops. The
macro pins arrive 293.4 to 309.0 ps after the port at SS and
169.3 to 185.4 ps at FF, and the worst slack into and out of the
register files is +427.2 ps for setup and
+12.1 ps for hold, all estimates.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both are active low
and asynchronous. Inside, each is brought into step with its domain's clock
by a two-flop synchronizer, which the domain's flops take at the second
rising edge after the pin falls and release at the second rising edge after
it rises. Each lasts at least 20 ns (four pclk periods) with both clocks
running and may be asserted alone, with the effect that the interface
specification gives. Each pin's paths are bounded inside at 1.0 ns without a
hold check, so the top needs no timing relation to either clock. A falling
presetn clears pready, pslverr and prdata at once, without a pclk edge.

Port budgets
------------

A budget is the time that logic outside the block may use on a port's path,
counted from the mean arrival of the port's clock at the block's registers.
An input must reach its pin within the budget after that mean arrival and
hold until it. An output is valid one period after the mean arrival less the
budget and holds until the mean arrival. Every input is driven as by
BUFx2_ASAP7_75t_R and every output drives 10 fF. Scan ports take 40% of
their chain's clock period.

=====================  ====================================  =====  ===============  ==========
interface              ports                                 clock  functional mode  shift mode
=====================  ====================================  =====  ===============  ==========
carrier-recovery bus   cr_valid, cr_power, cr_phase          clk    input 400 ps     4.0 ns
frame marker           frame_mark                            clk    input 550 ps     4.0 ns
window-done interrupt  irq                                   clk    output 500 ps    4.0 ns
APB inputs             paddr, psel, penable, pwrite, pwdata  pclk   input 2.5 ns     4.0 ns
APB outputs            prdata, pready, pslverr               pclk   output 2.5 ns    4.0 ns
scan, clk chains       scan_in and scan_out other than [8]   clk    400 ps each way  4.0 ns
scan, pclk chain       scan_in[8], scan_out[8]               pclk   2.0 ns each way  4.0 ns
=====================  ====================================  =====  ===============  ==========

=====================  ================  ===============
worst slack, func      setup at SS (ps)  hold at FF (ps)
=====================  ================  ===============
carrier-recovery bus   +193.1            +19.2
frame marker           +198.6            +22.8
window-done interrupt  +298.2            +68.2
APB inputs             +1,844.3          +20.7
APB outputs            +2,136.9          +50.2
scan ports             +248.2            +17.0
=====================  ================  ===============

The slacks are those of the standalone constraints on the final netlist and
SPEF of run five_margin, which agree with the sign-off run whole_fourth
within 0.01 ps. In the shift mode every port has more than 5.3 ns of setup
slack and the same hold slack as in the functional mode.

Scan
----

The shift mode holds scan_en at 1 and runs clk and pclk at 10 ns (100 MHz),
and the clock gates pass the clock, since their test enable is scan_en.
Every functional flop but the 14 synchronizer flops is a scan flop, 6,531 in
all. Each chain holds the flops of one clock, cut by x into strips of equal
count, and runs up the west half of its strip and back down the east half,
so that both ends lie near its pins.

==========================  =====  ==========  ======================
chains                      clock  flops each  scan_out shows
==========================  =====  ==========  ======================
0, 1, 3, 5, 7, 10, 12, 14   clk    426         scan_in
2, 4, 6, 9, 11, 13, 15      clk    427         scan_in inverted
8                           pclk   134         scan_in
==========================  =====  ==========  ======================

ASAP7's scan flop SDFHx1 has only an inverted output, QN, and the stitch
connects each QN straight to the next SI without an inverter, so the data
inverts at every flop. The flop at position k from scan_in (k = 0 first)
holds the bit shifted in inverted k times, and scan_out shows scan_in
inverted on the chains of odd length. A tester inverts the bit meant for a
flop at an odd position. The scan-stitch stage lists every flop in shift
order in build/flow/reports/3_3_scan_chains.tsv.

Hand-off views
--------------

``make views`` writes the views into build/views from the final database
and runs a check on each, whose log is kept in build/views/logs only when it
passes. ``make views-fault`` shows each check failing on a bad input. The
text views (the abstract, both models, the four constraints files and the
clock-arrival report) are also committed under views/, written by
``make views-commit``, and the sign-off run holds them to the rebuilt ones.

=============================  ==================================================
file                           content
=============================  ==================================================
peace_lpe.gds                  layout, the register files as empty cells
peace_lpe.lef                  abstract with signal pins on M5, power pins on M8
                               and M9 and obstructions on M1 to V9, with M7 as
                               drawn and the reserved tracks free
peace_lpe.v                    netlist without fill and tap cells
peace_lpe.spef                 parasitics for both corners (one rule set)
peace_lpe_slow.lib             timing model at SS, from SS libraries alone
peace_lpe_fast.lib             timing model at FF, from FF libraries alone
peace_lpe_MODE_CORNER.sdc      standalone constraints, MODE func or shift and
                               CORNER slow or fast
peace_lpe_clock_arrival.txt    clock-arrival report
=============================  ==================================================

Each timing model holds one cell, peace_lpe, in ps, written from the
functional mode, so scan_en has no arc and the shift mode is timed flat with
the netlist, SPEF and standalone constraints. The clock tree path arcs of
clk and pclk give the block's insertion delay. Every other input has setup
and hold arcs to its clock (the resets a recovery arc only) and every output
a clock-to-output arc. The arcs start from an ideal edge at the pin, so the
top times its own driver and wire into each input, and the output tables
take the top's load.

The models carry no on-chip variation derate, neither the 5% on cells and
nets nor the 10% on the register files, because the model writer sets the
constraints' derates aside. A setup or hold arc is a difference of delays,
which a percentage derate cannot restore, so the top adds the margin below
to every arc of each kind. It is the largest difference over the port groups
between the block's derated timing and the model, and it includes the small
shortfall of the output tables, which leave out what the port load adds to
the wire between driver and pin.

===============  =========================  =========================
arc              margin at SS (ps)          margin at FF (ps)
===============  =========================  =========================
setup            31.0   16.3
hold             24.8    13.6
clock to output  23.7  13.6
===============  =========================  =========================

The margins are the largest over the ports of run five_margin
(build/views/logs/timing_views.log). No path between a port and a register
passes through a register file, so the 10% derate of the register files
reaches no arc. The clock-to-output arcs hold only the latest arrival of
each output. A hold check at a receiver of irq, prdata, pready or pslverr at
the top would read the same late arrival and come out optimistic, so those
receivers are timed flat, with the netlist, the SPEF and the standalone
constraints.

Each standalone constraints file is plain SDC that OpenSTA reads with the
netlist, the SPEF, the kit's Liberty of its corner and the register files'
typical view, and it sources no other file. It holds the clocks, case analysis,
driving cell, load, derates and exceptions of the block's own constraints,
and adds to the budgets the early and late arrival of the register nearest
the mean, written as numbers that differ between SS and FF. Its check times
it as sign-off does (on-chip variation, recovery, removal and clock gating
checks) and requires every port slack within 2 ps of the block's own
constraints. With scan_en at 1 OpenSTA takes the condition on the kit's
clock gates' falling arc as met and stops the clock at every gate, so the
shift mode needs the kit's SEQ libraries read without that ``when``
condition, as sign-off reads them. The STA-1551 warnings on the pins that
drive the APB outputs come from the presetn bound set there.

Release 1.1
-----------

Release 1.1 changes the RECORD read by an ECO on release 1.0's final
database (runs/eco_route.rst). It adds 47 gates and 4 buffers within
x = 119 to 131 um and y = 1 to 14 um, beside the loads that they drive, and
reroutes 165 nets. No port, pin, cell of the clock tree or start cell moved, which
sign-off's frozen comparison with release 1.0 confirms. The figures of
this document are release 1.0's where the table below gives no new one.

=============================  ==================================================
view                           change from release 1.0
=============================  ==================================================
peace_lpe.lef                  the same 1,023 pins, shapes and order; the
                               obstructions change only around the new cells
peace_lpe_slow.lib,            the same arcs; values move by 0.23 ps at most
peace_lpe_fast.lib             (scan_in[10]), all others by 0.12 ps at most, and
                               the area grows by 4.5 um2 to 13,454.7 um2
peace_lpe_MODE_CORNER.sdc      the same constraints; the clk budgets count from
                               another register nearest the unchanged mean
                               arrival, lane[2].u_ingress/input_power[26] at SS
                               (254.5 ps early and 296.3 ps late, from 251.7 and
                               299.1) and input_power[52] at FF, and pclk's
                               numbers move by 0.04 ps at most
peace_lpe_clock_arrival.txt    arrivals and slacks move by 0.1 ps at most
peace_lpe.gds, .v, .spef       the new cells and their wires
=============================  ==================================================

The model margins that the top adds are unchanged to 0.1 ps. With the new
reference register, the worst setup slack at SS of the carrier-recovery
bus becomes +195.9 ps, of the frame marker +201.4 ps, of the window-done
interrupt +295.5 ps and of the scan ports +250.9 ps. The worst hold slack
at FF of the scan ports becomes +16.9 ps and of irq +68.3 ps. The APB
figures do not change. These come from the views of run eco_record.

Release 1.2
-----------

Release 1.2 has release 1.1's RTL and lays the block out again, with the
register files clocked ahead of their launching flops, the gated branches
balanced, the scan chains ordered along the tree and fewer, smaller hold
cells (runs/clock_schedule.rst), and with the SLVT logic cells that have
time to spare moved to LVT (runs/leakage_recovery.rst). Sign-off holds its
ports, pin shapes, pin order and outline to release 1.1's final database. For the top it changes
the clock arrivals inside and the timing of every port, and nothing of the
abstract's pins. The figures of this document above are release 1.0's
where this section gives new ones.

=============================  ==================================================
view                           change from release 1.1
=============================  ==================================================
peace_lpe.lef                  the same 1,023 pins, with the same shapes and in
                               the same order; the obstructions follow the new
                               placement and routing
peace_lpe_slow.lib,            the same 2,022 arcs with new values; the clk tree
peace_lpe_fast.lib             path arcs move by -8.2 ps (latest) and +2.4 ps
                               (earliest) at SS, and the area falls from
                               13,454.7 to 13,061.0 um2
peace_lpe_MODE_CORNER.sdc      the same constraints; the clk budgets count from
                               lane[3].u_ingress/input_phase[24] at SS, 264.5 ps
                               early and 307.3 ps late, about a mean arrival of
                               285.9 ps
peace_lpe_clock_arrival.txt    the register files' clock pins arrive 271.3 to
                               283.2 ps after the port at SS and 155.1 to
                               162.5 ps at FF, from 293.4 to 309.0 and 169.3 to
                               185.4 ps
peace_lpe.gds, .v, .spef       a new layout in the same outline
=============================  ==================================================

Each port's setup and hold arcs move with its new data path and with the
register it reaches. The table gives the change of every table entry of
the SS models against release 1.1's, as scripts/compare_timing_views.py
reports it for the views of run signoff_13.

==============================  ====================  ====================
ports                           setup or output (ps)  hold (ps)
==============================  ====================  ====================
cr_power, cr_phase              -136 to +37           -31 to +134
cr_valid, frame_mark            -107 to +23           -18 to +86
paddr, pwdata                   -109 to +172          -62 to +96
psel, penable, pwrite           +16 to +33            -9 to +23
scan_in                         -93 to +77            -80 to +98
irq (clock to output)           +29 to +37
prdata, pready, pslverr         -57 to +30
scan_out (clock to output)      -24 to +76
rst_n, presetn (recovery)       -89 to +32
==============================  ====================  ====================

The leakage swap of release 1.2 (runs/leakage_recovery.rst) moved the APB
inputs with presetn, rst_n's pclk arcs and irq, and no other arc by more
than 1 ps: at SS it adds 15 to 57 ps to the APB setup arcs, up to 25 ps to
rst_n's recovery at pclk and 8.7 to 10.9 ps to irq's clock-to-output. The
top should read release 1.2's models and standalone constraints afresh
rather than adjust release 1.1's. All of them are within the block's own
port budgets, which sign-off checks, and the timing-view check holds every
arc to the block's own timing within 0.05 ps on setup and hold and 2.0 ps
on clock-to-output (``make views`` on the layout of run leakage_swap). The
largest margins that the top adds to the models become 31.9 ps on setup,
22.7 ps on hold and 24.2 ps on clock-to-output at SS, and 17.0, 13.0 and
14.2 ps at FF, against 31.0, 24.8 and 23.7 ps and 16.3, 13.6 and 13.6 ps in
release 1.1.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the block with clk at 1.2 GHz (0.833 ns), laid out in
release 1.2's outline with its ports, pin shapes and pin order, which
sign-off holds to release 1.2's final database. The top swaps it in
without a floorplan change. Its RTL moves registers inside the ingress
lanes, the aligners and the history lanes (doc/spec.rst, section "1.2 GHz
speed grade"), and every port keeps its cycle behaviour. The views under
views/ are release 2.0's, and release 1.2's stay under releases/1.2/views.
The figures of this section come from the views of run grade_first and
from its sign-off run signoff_20.

=============================  ==================================================
view                           change from release 1.2
=============================  ==================================================
peace_lpe.lef                  the same 1,023 pins, with the same shapes and in
                               the same order; the obstructions follow the new
                               placement and routing
peace_lpe_slow.lib,            the same arcs with new values; the clk tree path
peace_lpe_fast.lib             arcs move by -8.4 to -0.4 ps at SS, and the area
                               grows from 13,061.0 to 13,103.4 um2
peace_lpe_MODE_CORNER.sdc      clk at 833 ps; the clk budgets count from
                               lane[5].u_ingress/word_power[43] at SS, 259.5 ps
                               early and 301.7 ps late, about a mean arrival of
                               280.6 ps
peace_lpe_clock_arrival.txt    the register files' clock pins arrive 266.3 to
                               285.4 ps after the port at SS and 153.4 to
                               165.4 ps at FF
peace_lpe.gds, .v, .spef       a new layout in the same outline
=============================  ==================================================

The port budgets stay the requirements' figures in ns, so each port's
external delay is the same as in release 1.2 and now leaves less of the
shorter period to the block. The table gives the change of every table
entry of the SS models against release 1.2's, as
scripts/compare_timing_views.py reports it.

==============================  ====================  ====================
ports                           setup or output (ps)  hold (ps)
==============================  ====================  ====================
cr_power, cr_phase              -56 to +73            -73 to +51
cr_valid                        +1 to +4              -27 to -24
frame_mark                      -32 to -27            +21 to +27
paddr, pwdata                   -111 to +31           -38 to +25
psel, penable, pwrite           -17 to -9             -13 to +12
scan_in                         -66 to +68            -76 to +74
irq (clock to output)           +35 to +36
prdata, pready, pslverr         -35 to 0
scan_out (clock to output)      -44 to +67
rst_n, presetn (recovery)       -2 to +78
==============================  ====================  ====================

The largest margins that the top adds to the models are 30.6 ps on setup,
22.1 ps on hold and 23.9 ps on clock-to-output at SS, and 16.1, 13.5 and
13.5 ps at FF (build/views/logs/timing_views.log), against 31.9, 22.7 and
24.2 ps and 17.0, 13.0 and 14.2 ps in release 1.2.

The workload draws 183.4 mW at TT against release 1.2's 153.1 mW, and
every part grows about as the clock:

==========================================  ==============  ==============
part                                        release 2.0     release 1.2
==========================================  ==============  ==============
clock tree and clock gates                  5.98 mW         4.81 mW
flops                                       4.91 mW         4.01 mW
other standard cells                        0.46 mW         0.39 mW
register files, their Liberty power         138.18 mW       115.70 mW
register files, the sweep power added       33.84 mW        28.20 mW
==========================================  ==============  ==============

The sweep power follows the locked limits, 1.44 mW for each history bank
and 2.16 mW for each accumulator. The static drop is 1.73% (12.1 mV) on
the worse rail, against 1.62% in release 1.2.

A window takes 640 clk cycles, 533 ns, when cr_valid is high in every
cycle, and firmware then measures 9.38 lane pairs a microsecond. On a bus
with five valid cycles in six, as an 8 GBd link fills a 1.2 GHz bus, every
gap restarts the capture and no window ends (interface specification,
section "1.2 GHz speed grade"). The top hands over each capture's 128
words in consecutive cycles, or runs release 1.2 on such a link.

Six-engine derivative
---------------------

The derivative is the block at six pair engines, with 22 register files and
six lane pairs measured in each window. It is built from the same RTL with
the define LPE_ENGINES=6 and laid out in an outline of its own, and is
handed off under the cell name peace_lpe6. Its clocks, resets, modes, ports,
port budgets and pin sides are those of the block, and the sections above
hold for it where this one gives nothing new.

The die is 226.800 x 113.400 um (25,719.1 um2), exactly 2:1, with a core of
222.480 x 111.240 um inset 2.160 um east and west and 1.080 um north and
south. It is placed in R0 with its north edge against carrier recovery, and
its x origin must be a multiple of 0.192 um, as for the block. The 16
history banks stand in a row at y = 65.040 um and the 6 accumulators in a
row at y = 9.072 um. The reserved M7 tracks are the 1,182 tracks at
x = 0.016 + 0.192k um for k = 0 to 1,181.

Every pin keeps its side and its order within the block's groups. The
ingress pins are spread over the wider north edge, each lane over its own
lane column of 27.810 um, at the widest pitch of whole M5 tracks at which a
lane's 112 pins fit its column, 0.240 um (five tracks). The same pitch
spaces the APB group and the control pins on the south edge, and each
scan_out lies 0.480 um east of its scan_in. The positions below are pin
centres in um from the die's west edge, as placed by flow/pins.tcl in the
derivative's outline (build/flow_6).

============  =======  =======  =======  =======  =======  =======  =======  =======
north lane    0        1        2        3        4        5        6        7
============  =======  =======  =======  =======  =======  =======  =======  =======
first pin     2.412    30.204   58.044   85.836   113.628  141.468  169.260  197.052
last pin      29.052   56.844   84.684   112.476  140.268  168.108  195.900  223.692
============  =======  =======  =======  =======  =======  =======  =======  =======

cr_valid stands alone at x = 113.388, between lanes 3 and 4.

=====================  ============================================================================
x of the pin centres   south edge, west to east
=====================  ============================================================================
7.260 to 78.780        scan_in[c] and scan_out[c] for c = 0 to 7, a pair every 10.128 to 10.176 um
89.532 to 110.172      presetn, pclk, psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr
113.388                clk
116.412 to 117.132     rst_n, frame_mark, irq, scan_en
129.708 to 218.796     scan_in[c] and scan_out[c] for c = 8 to 15, a pair every 12.624 to 12.672 um
=====================  ============================================================================

The scan pairs are spaced in whole M5 tracks, so their spacing alternates
within one track. The power pins follow the block's grid over the larger
core.

=====  ==========  ========  ===========  ===============  =================================
layer  direction   width     pitch        shapes VDD, VSS  extent
=====  ==========  ========  ===========  ===============  =================================
M9     vertical    1.600 um  10.800 um    20, 21           core height, y = 1.071 to 112.329
M8     horizontal  1.600 um  10.800 um    10, 10           core width, x = 2.160 to 224.640
=====  ==========  ========  ===========  ===============  =================================

The first VSS and VDD straps start at x = 5.360 and 8.560 um on M9 and at
y = 2.280 and 5.480 um on M8, as in the block. Only whole M8 pairs are laid,
so the last pair ends 8.04 um below the core's north edge.

The clock and power figures below come from the derivative's sign-off run
signoff_6, its clock-arrival report (views/peace_lpe6) and its own checks
(``make own-checks-6``), all on run six_third's layout. The clock-arrival
report has a row for each of the 44 clock pins (rclk and wclk) of the 22
register files at SS and at FF.

===================================================  ==================  ==================
figure                                               SS                  FF
===================================================  ==================  ==================
mean clk arrival at the registers (ps)               283.4               165.8
mean pclk arrival at the registers (ps)              88.5                50.9
register-file clock pins, earliest to latest (ps)    268.6 to 292.5      157.5 to 169.4
worst setup slack into and out of the register       405.4, 399.1        685.2, 560.9
files (ps)
worst hold slack into and out of the register        67.8, 178.3         15.2, 175.1
files (ps)
===================================================  ==================  ==================

===================================================  ==================
figure                                               typical corner
===================================================  ==================
power of the sustained workload (mW)                 160.65
of which the register files (mW)                     151.20
static drop of the block on the worse rail           1.41% (9.9 mV)
===================================================  ==================

The register files' power includes the requirements' 30.0 mW of sweep power
(16 x 1.2 mW and 6 x 1.8 mW), and the top's grid may drop the rest of the
3% on each rail, as for the block.

The derivative's cell and the block's would otherwise share the name
peace_lpe, and a library holding both would take whichever loads last. The
derivative carries the name peace_lpe through its own layout and sign-off,
and is renamed at hand-off. ``make views-6`` writes its views under the name
peace_lpe into build/views_6 from its final database, runs the block's view
checks on them, and copies each into build/views_6/peace_lpe6 with the name
changed: the top cell of the GDS, the abstract's MACRO, the timing models'
cell and libraries (peace_lpe6_slow and peace_lpe6_fast), the netlist's
module, the SPEF's design and the title of the clock-arrival report. The
standalone SDC names no design and is copied unchanged. The check
scripts/check_renamed_views.py holds every copy to the signed-off view it
came from. A text view must equal it word for word, except that each
peace_lpe became peace_lpe6 and file paths in the headers stay as they were.
The GDS must hold the same cells, instances and shapes, with only the top
cell renamed. ``make views-6-fault`` shows the check failing on a timing
model with one value changed, on an abstract that keeps the old name in one
statement and on a layout with one shape moved. The text views are committed
under views/peace_lpe6 by ``make views-6-commit``, and the GDS, the netlist
and the SPEF are build outputs only.

The RTL keeps the module name peace_lpe with the engine count set by the
define, so the renamed views serve a top that places the derivative as a
hard block. A top that simulates both blocks from their RTL sees two modules
named peace_lpe and must compile each in a library of its own.

Estimates
---------

The register files have a typical view only, which both corners read with
a 10% derate on their own delays. Their power is that view's plus the 1.2 mW
(history) and 1.8 mW (accumulator) per macro that sign-off adds for a sweep.
Every figure resting on that view is an estimate: the timing of every path
into and out of a register file, the clock figures that include their pins,
the clock-arrival report, the block's power and its static drop.
