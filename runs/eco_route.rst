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
