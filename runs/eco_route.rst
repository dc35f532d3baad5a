ECO route (eco_diagnosis, eco_record, eco_hold15)
=================================================

The ECO test of runs/hold_margin.rst repaired five_margin's routed database
to a 15 ps hold margin at FF. Its route stopped in the second iteration with
DRT-1231, and after the recovery it kept 169 violations through the 64th
iteration, whose markers were not written. This record reads those markers,
names their cause, and shows the corrected ECO stages on two changes of
release 1.0's final database.

What the 169 violations are
---------------------------

The test was run again on the same database (5_2_route.odb of five_margin,
where the repair reports two hold buffers and the database gains six
HB4xp67 cells) with the marker path
fixed and a marker report after every iteration, and stopped after the
first iteration. The router reported 204 violations after iteration 0 and
169 after iteration 1, as in the first test, and the 169 markers are these:

::

   Viol/Layer          M1     M2     M3     V3     M4
   Metal Spacing       60    109      0      0      0

Every one of the 169 markers names one of the 52 nets that carry a
non-default rule of the clock tree (CTS_NDR_0 to CTS_NDR_23, double
spacing): the root and trunk nets clknet_0_*, the gated clocks of the lanes
and engines, pclk and a delay net of clk. 138 markers lie between such a
net and the VDD or VSS rail on M1 or M2, 12 within one clock net, and 19
between a clock net and a neighbouring signal wire or cell. They sit on the
short M1 and M2 pieces that join the clock cells' pins, which lie beside the
cells' own rails.

None of them comes from the ECO. The same route, on five_margin's routed
database with no change at all, stopped after iteration 0 (4 threads in
place of 8), gave the same 169 markers, box for box:

::

   [INFO DRT-0199]   Number of violations = 169.

The first route of five_margin ended with 0 violations on the same wires.
When the router reads a routed net from the database, it checks all of its
wires against the net's rule, and the pin pieces that the first route laid
at the default spacing beside the rails cannot meet the double spacing that
the rule asks for. No rerouting can move a rail or a pin, so search and
repair ripped up the clock nets around them in every iteration. DRT-1231
most likely came from one of those rounds: a worker that reroutes a ripped-up net needs
an access point of each pin in its box, and the scan enable of SDFHx1 has an
M2 bar across the cell that an old wire can meet far from its access
points. The recovery then started from a database whose wires the stopped
route had already taken out of the session, which is why it began at 15,182
violations, a route of the whole block.

The rule is a request of the tree builder for room, not a rule of the kit's
deck. Sign-off's DRC passes on the same wires in release 1.0.

The cause fixed
---------------

The ECO stages take the rule off the 52 clock nets before their detailed
route, and leave the clock wires where they are. The same test as above,
with the rule taken off and nothing else changed, at 8 threads:

::

   cleared the non-default rule of 52 nets
   [INFO DRT-0199]   Number of violations = 34.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 1)

It ended after the first iteration, 14 minutes after its start, without
DRT-1231. The in-session recovery is gone from the ECO stages: a route that
stops now stops the stage.

The ECO stages
--------------

Three stages follow release 1.0's final database. 7_1_edit reads it with
its extracted parasitics, makes the change, repairs only what the change
touched, legalizes the new cells among locked start cells with one free
site on either side, puts back every filler that no new cell covers,
removes the wires of every net on a new cell or one that lost a load to it,
and ends the incremental global route. 7_2_route takes the clock rule off,
runs the detailed route, and fills what the new cells left of the gaps with
new filler. 7_3_final is the final stage of release 1.0, run on the ECO's
database. A start cell that a repair resizes stops 7_1_edit, and so does a
route that ends with a violation 7_2_route.

Both cases below started from 6_final.odb of release 1.0 (run five_margin)
and ran at 8 threads.

Case 1, the record change (run eco_record)
------------------------------------------

``make eco_final`` finds the 47 record flops of the sequencer by name and
walks from each one's QN net to the loads that reach only the command
response registers, past the flop's own enable loop and its scan path. It
gates each such load with the valid flop's QN: an OR2 where the net carries
QN, and a NOR2 fed from QN where an inverter stands between (9 bits of the
capture index). The log names every cell added and every pin reconnected,
for example:

::

   added            eco_record_index_0_gate NOR2x1_ASAP7_75t_R, A on _0125_, B on _0023_
   reconnected      _2914_/A from _0125_ to eco_record_index_0
   record gates     47

repair_design then buffered the valid flop's net, whose fanout grew by 47,
with 4 buffers, and neither repair_timing pass found a path to repair. The
route:

::

   [INFO DRT-0199]   Number of violations = 62.
   [INFO DRT-0199]   Number of violations = 11.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:32:23, elapsed time = 00:13:37, memory = 19011.24 (MB), peak = 20922.96 (MB)

Case 2, hold repair to 15 ps (run eco_hold15)
---------------------------------------------

The same stages with the change hold_margin and a margin of 15 ps at FF,
the case that failed before. The stage scripts ran in this order with their
environment set by hand into a scratch folder, which is what
``make eco_final eco_change=hold_margin`` runs. repair_timing added six
HB4xp67 cells, as on five_margin's routed database. The route:

::

   [INFO DRT-0199]   Number of violations = 34.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:39:13, elapsed time = 00:14:00, memory = 19036.25 (MB), peak = 20958.76 (MB)

Before and after
----------------

Timing is that of the final stage on extracted parasitics, with scan_en free,
and the wire length is the router's total.

=======================  ==============  ==============  ==============
figure                   release 1.0     eco_record      eco_hold15
=======================  ==============  ==============  ==============
cells added              --              51              6
filler displaced         --              185             24
filler added             --              61              6
nets whose wires were    --              108             12
removed
router violations        --              62, 11, 5, 0    34, 0
(by iteration)
route time               --              13 min 37 s     14 min 0 s
wire length (um)         324,076         324,161         324,138
cell area (um2)          8,401.4         8,405.9         8,402.1
setup slack, SS (ns)     +0.158          +0.158          +0.158
hold slack, FF (ns)      +0.012          +0.012          +0.014
hold into the register   +0.012          +0.012          +0.017
files, FF (ns)
=======================  ==============  ==============  ==============

The hold repair aimed at 15 ps on release 1.0's extracted parasitics, and
the extracted result reads 14 ps. Release 1.1 is case 1. Case 2 stays a
test of the stages and is not part of any release.

The clock rule kept through the ECO route
-----------------------------------------

Release 1.1's final database, as first built, carried no rule on the 52
clock nets, since 7_2_route wrote its database with the rule still off, and
any later ECO would have started from it that way. Both ECO routes,
7_2_route in flow/eco_route.tcl and 5_3_eco in flow/eco.tcl when it adds
cells, now note each net's rule by name when they take it off, and put the
same rule back on the same nets right after detailed_route, before filler
placement and write_db. A stage that cannot put the rule back on every net
stops before it writes its database.

Release 1.1's ECO was built again with these scripts on release 1.0's
layout, at 8 threads. 7_1_edit did not run again, since none of its inputs
changed. The route gave 62, 11, 5 and 0 violations by iteration, as before,
and its report reads:

::

   rule_cleared        52 nets
   rule_restored       52 nets
   router_violations   0

The 52 nets carry the same rules, CTS_NDR_0 to CTS_NDR_23, net for net, as
in release 1.0's final DEF. The router writes the clock nets' wires again
while the rule is off, so none of their pieces refers to the rule any more,
and with the rule back on the nets the DEF marks each of their 2,060
routing pieces TAPER. Release 1.0's DEF marks 830 of them, the pin pieces.
The shapes are the same, since the rule keeps the default width on every
layer.

Release 1.0's 5_3_eco adds no cell, so the changed branch of
flow/eco.tcl does not run in the build, and 5_3_eco.odb came out byte for
byte as before. The branch was run once on 5_2_route.odb with the hold
margin at 15 ps and the detailed route left out. It added six cells and put
the rule back on 52 of 52 nets.

Spacing of the new wires to the clock wires
-------------------------------------------

scripts/clock_spacing.tcl measures a routed database for a list of nets, one
name a line:

::

   CHECK_DATABASE=build/flow/eco_record/7_3_final.odb CHECK_NETS=nets.txt \
     openroad -threads 4 -exit -no_init scripts/clock_spacing.tcl

The clock nets are the nets that carry a non-default rule, and each rule's
spacing is read per routing layer from the database, with the layer's
minimum spacing where the rule leaves a layer out. Each segment of a listed
net, and each box of its vias on a routing layer, is a piece. A piece is
closer than the rule when the Euclidean gap between its box and a clock
wire's box on the same layer is less than that clock net's spacing. The
script reports pieces, closer pieces and the nearest gap within twice the
rule's spacing by layer and by net, and lists every closer piece with its
box, gap and clock net. It stops with a FAIL line and exit code 1 on a
missing file, on a listed net that the database lacks or that has no wires,
and on a database in which no net carries a rule. Release 1.0's final
database with the rerouted nets of release 1.1 gave:

::

   FAIL  input            51 listed nets are not in the database, first eco_record_frame_word_0 eco_record_frame_word_1 eco_record_frame_word_10

The ECO's rerouted nets are the 108 nets whose wires 7_1_edit removed
(nets_rerouted in its report), which are the nets of 7_1_edit.odb without
wires. Against release 1.0's final DEF, 165 nets of release 1.1 have other
wires. They are these 108, 51 of them new, five neighbours that the
router's repair moved (_0077_, _1035_, _1126_, _1147_ and net9487), and the
52 clock nets, whose pieces differ only in their TAPER marks. Both lists
were measured on the rebuilt final database. The nearest gaps of the 165
nets lie between two clock nets.

======  ========  ========  ========  ======  ========  ======  ========
layer   default   rule      pieces    closer  pieces    closer  nearest
        (um)      (um)      108 nets          165 nets          (um)
======  ========  ========  ========  ======  ========  ======  ========
M1      0.018     0.036     335       0       591       0       --
M2      0.018     0.036     1,134     0       1,816     0       0.048
M3      0.018     0.036     859       0       1,707     0       0.054
M4      0.024     0.048     158       0       939       0       0.072
M5      0.024     0.048     6         0       361       0       --
M6      0.032     0.064     0         0       6         0       --
======  ========  ========  ========  ======  ========  ======  ========

No piece lies closer to a clock wire than the rule, and no clock wire comes
within twice the rule's spacing of any of the 2,492 pieces of the 108
rerouted nets. Over all 67,478 routed nets without a rule, the measurement
finds 17 M2 pieces of 14 nets at 18 to 20 nm from a clock wire. All of them
come from release 1.0's first route, and its final database holds the same
17.

Release 1.1 built again
-----------------------

The rebuilt ECO and its views against those of the first build, where the
standalone SDC check compared with the first build's sign-off run, whose
netlist is the same:

========================================  ======================================
file                                      result
========================================  ======================================
7_3_final.gds, views/peace_lpe.gds        the same 99,135,068 bytes but for the
                                          time stamps of the 183 library and
                                          cell records
7_3_final.def                             1,632,306 lines each, of which 52 net
                                          headers gain their NONDEFAULTRULE and
                                          2,060 routing lines of those nets
                                          gain TAPER
7_3_final.v, views/peace_lpe.v            identical
7_3_final.spef, views/peace_lpe.spef      identical but for the date line
7_3_final timing reports                  identical
views/peace_lpe.lef                       identical
views/peace_lpe_slow.lib, _fast.lib       identical
views/peace_lpe_*.sdc, four files         identical
views/peace_lpe_clock_arrival.txt         identical
views/logs, 23 files                      identical, every check passes
views/logs/port_slack_shift_fast.tsv      two equal-slack lines in another
                                          order, and one endpoint's worst
                                          startpoint swapped between two paths
                                          1 fs apart
views/logs/standalone_sdc.log             not written, since ``make views``
                                          compares with the sign-off run and
                                          writes standalone_sdc_signoff.log
========================================  ======================================

The port slack reference differs in the same way between two sessions on
the same database, so the difference is the timer's order of equal paths.
``make eco_final`` took 23 minutes, 16 minutes 20 s of it the detailed route
at a peak of 20.9 GB beside another 8-thread job, and ``make views`` took 20
minutes.

The clock rule kept through the routed ECO (clock_keep)
-------------------------------------------------------

Release 1.2's routed ECO (5_3_eco) takes the rule off before its route, so
16 pieces of its new wires lie at the default spacing from a clock wire
(runs/clock_schedule.rst). The cause of the markers that made the rule come
off is the router's taper. The router lays the pieces of a rule net that join
a pin at the default spacing and writes them without the rule, which the DEF
marks TAPER (830 pieces in release 1.0's final DEF). A later session does not
read that mark back. It checks every wire of a routed net against the net's
rule, so the 169 pin pieces that the first route had accepted come back as
markers beside the rails. Why search and repair did not clear them by
rerouting the pieces was not traced.

flow/eco.tcl therefore has a second way, set by ECO_CLOCK_RULE=keep in the
stage's environment. The rule stays on, the wires of the 53 rule nets are
removed together with those of the ECO's nets, and the detailed route lays
them again from their guides, tapering their pin pieces itself. Any other
value stops the stage before it reads the database. Without the setting the
stage runs the commands that it ran before, which is how releases 1.0 and 1.2
build. Run clock_default ran the stage so on release 1.2's 5_2_route.odb at 4
threads, and its 5_3_eco.odb, report and marker file are byte for byte those
of release 1.2's build. Its route took 23 min 28 s.

Run clock_keep ran the stage on release 1.2's 5_2_route.odb with release
1.2's settings and ECO_CLOCK_RULE=keep, at 4 threads, into a scratch folder.
Its report and route read:

::

   nets_rerouted       1001
   clock_nets_relaid   53, rule kept
   router_violations   0

   [INFO DRT-0199]   Number of violations = 476.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:52:27, elapsed time = 00:29:15, memory = 19847.70 (MB), peak = 20885.94 (MB)

The first iteration reported no marker on M1, where 60 of the 169 lay.
scripts/clock_spacing.tcl measured both 5_3_eco.odb databases for the 1,001
rerouted nets, which are the nets of the 503 new cells and of the moved irq
buffer:

======  ========  ======  ========  ========  ======  ========
layer   build/flow_1_2 (rule off)   clock_keep (rule kept)
------  --------------------------  --------------------------
\       pieces    closer  nearest   pieces    closer  nearest
                          (um)                        (um)
======  ========  ======  ========  ========  ======  ========
M1      1,798     0       --        1,798     0       --
M2      6,484     3       0.018     6,490     0       0.044
M3      5,252     5       0.018     5,261     0       0.054
M4      1,575     9       0.024     1,580     0       0.072
M5      715       0       --        721       0       --
M6      24        0       --        27        0       --
======  ========  ======  ========  ========  ======  ========

::

   closer than the rule  17 of 15848 pieces of 1001 nets      (build/flow_1_2)
   closer than the rule  0 of 15877 pieces of 1001 nets       (clock_keep)

The 17 are the 16 of the 999 nets of the new cells and one M4 piece of the
irq buffer's input net beside clknet_0_pclk. Over all 64,534 routed nets
without a rule, 32 pieces lie closer than the rule in build/flow_1_2 and 13 in
clock_keep. The 13 are M2 pieces of nets outside the ECO's list, 18 to 20 nm
from a clock piece that the DEF of clock_keep marks TAPER, so they come from
the router's own exception at the clock pins.

The stage times only before its change, and its report reads the same in
both runs. Each 5_3_eco.odb was therefore extracted with the final stage's
rules and timed with the functional constraints, and
scripts/check_clock_tree.tcl read the same parasitics. The rule-off column is
release 1.2's database, which clock_default built again byte for byte:

=============================  ==============  ==============
figure                         rule off        rule kept
                                               (clock_keep)
=============================  ==============  ==============
setup slack, SS (ns)           +0.137          +0.137
hold slack, SS (ns)            +0.030          +0.031
setup slack, FF (ns)           +0.307          +0.308
hold slack, FF (ns)            +0.014          +0.014
hold into the register files,  +0.014          +0.014
FF (ns)
clock insertion, clk (ps)      315.3           311.8
clock skew, clk (ps)           53.8            54.2
router violations              337, 10, 11, 0  476, 24, 12, 0
(by iteration)
wire length (um)               335,394         335,394
route time at 4 threads        23 min 28 s     29 min 15 s
=============================  ==============  ==============

The clock wires are no longer those of the first route, so the tree's
insertion moves by a few picoseconds. Release 1.2 keeps its rule-off ECO and
its 16 pieces. clock_keep ran only the routed ECO stage, so the later stages,
the views and sign-off were not run on its database.
