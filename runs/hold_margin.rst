Hold margin (run five_margin)
=============================

Run five_grid signed off with +4.0 ps of hold slack at FF, from
u_command.bin_read_index[7] to raddr_in[6] of the accumulator of engine 0.
Its ECO stage repaired only misses, because with a margin of 10 ps the
stage's detailed route had stopped twice:

::

   [ERROR DRT-1231] Pin lane[1].u_ingress/phase[33]$_DFF_P_/SE does not have access point

Run five_margin moves the hold margin ahead of detailed routing and gives
the ECO stage its margin back. It was built with build/ empty from the
flow of commit c762ca3, whose stage inputs are those of the release commit
189a624.

Where the margin went
---------------------

Every endpoint within 40 ps of a hold miss at FF was timed on three
databases of five_grid: after the clock tree (placement estimates), at
global route (global-route estimates) and on the final extracted
parasitics. The loss from global route to the extracted database was
0.8 ps at the median, 7.0 ps at the 1st percentile and 14.7 ps at worst, over
7,741 endpoints. From the clock tree it was 0.2 ps, 6.8 ps and 14.6 ps. The
global-route stage repaired to 10 ps, and its worst endpoint read +12.2 ps
there, so it added nothing. Six endpoints ended below 10 ps.

The worst path shows the cause. At global route its data arrived 25.6 ps
later than on the extracted wires, and the capture clock at the macro 14.5
ps later, so the estimate made hold look 11 ps better than it was:

::

   path to engine[0].u_accumulator raddr_in[6]   global route   extracted
   data arrival                                  255.45 ps      229.90 ps
   capture clock at rclk                         194.46 ps      179.91 ps
   hold slack                                    +14.53 ps      +4.01 ps

The global-route estimate gives the data wires more resistance and
capacitance than extraction does (the inverter after the launching flop
drives a 39.7 ps slew there and 29.5 ps extracted), and the clock's common
path cancels on both sides, so hold reads better at global route than on
the routed block. The same holds for the other endpoints that lost most,
which are ingress and aligner flops fed by long data wires.

Why the ECO route stopped
-------------------------

The five hold buffers of the 10 ps margin were legalized 22 um or more from
lane[1].u_ingress/phase[33] (the nearest at x 44.8 um, y 78.3 um, against
the flop at x 51.8 um, y 56.7 um), and none of them sits in its row. So the
buffers did not take that pin's access points, and rerouting the nets
within 3 um of them could not reach it. Pin access was also unchanged by the
ECO: pin_access run again on five_grid's routed database left the preferred
access point of all 217,603 pins where it was.

The error comes from the router's search-and-repair workers. A worker takes
in a pin when a wire end of the pin's net inside its box touches the pin's
shape, and stops with DRT-1231 when none of the pin's access points lies in
that box. The scan enable pin of SDFHx1 has an M2 bar across the whole cell
besides its M1 fingers, and its one preferred access point is on the east
finger (x 1.215 um in the cell). A worker whose box edge crosses the cell
can therefore hold an old wire end on the bar and no access point. Which
workers rip up which nets depends on the violations left by the earlier
workers. The stop was not reproduced: the same ECO, rerun on five_grid's
routed database at 4 and at 8 threads, passed the first iteration in which
both failing runs had stopped. The logs of the failing runs were not kept,
so what differed in them is not known.

The fix
-------

- 5_1_global_route repairs hold to 20 ps instead of 10, which covers the
  loss at the 1st percentile with room, so detailed routing starts with the
  margin in.
- 5_3_eco repairs to 10 ps again. If its route stops with DRT-1231, the
  stage takes the pin's name from the router's log, removes the wires of
  that pin's net and routes again, up to four times. The test at the end
  of this record shows what that recovery does on this block.
- 6_final reports the worst hold slack into the register files and out of
  them apart, since both rest on the macros' typical-only view.

Results
-------

The clock tree came out as in five_grid, since nothing before the
global-route stage changed. At global route the hold repair worked from
+12.2 ps up to the 20 ps margin and added 2,294 buffers (234.1 um2), which
left +19 ps at FF on the global-route estimate. On the extracted routed
database the worst hold slack was +12 ps, so the ECO stage found no endpoint
inside its 10 ps margin and added nothing, so its route did not run in
this build.

The whole sign-off of the result (run whole_fourth) gives +12.1 ps of hold
at FF in both modes, beyond the 8 ps hold uncertainty. The figures below
come from that run and from the project's own checks on the same database.

=============================  =====================  =====================
figure                         five_grid              five_margin
=============================  =====================  =====================
hold slack at FF               +4.0 ps                +12.1 ps, func and
                                                      shift
hold buffers                   5,275 cells,           7,569 cells,
                               524.0 um2, 6.42%       758.1 um2, 9.02%
clock insertion, SS            313.7 ps               315.6 ps
clock skew, SS                 61.6 ps                63.8 ps
setup slack at SS              +0.163 ns              +0.158 ns
DRC                            0 in 49 of 242         0 in 49 of 242
                               windows                windows
routed wire length             318,317 um             324,077 um
=============================  =====================  =====================

The register files have a typical view only, so the hold slack of the paths
that end or start at them is given apart, from the final stage's report
(functional mode with the scan enable free, which covers the shift paths
too):

=====================================  =========  =========  =================================================
paths                                  SS         FF         worst endpoint at FF
=====================================  =========  =========  =================================================
into register-file inputs              +88 ps     +12 ps     lane[0].u_history/bank_even raddr_in[1]
from register-file outputs             +196 ps    +195 ps    engine[0].u_engine/read_data[20]
=====================================  =========  =========  =================================================

The worst hold path of the block is now one into a register file, so it
rests on the 50 ps hold time of the macro's typical-only view. The hold
buffers take 9.02% of the cell area against the 10% limit, which leaves
little room for a larger margin at global route.

ECO route test at a 15 ps margin
--------------------------------

Since five_margin needed no ECO buffer, the ECO stage was run once more on
its routed database with the margin raised to 15 ps, outside the flow, to
exercise the route. The repair found seven endpoints and inserted two hold
buffers. The router, at 8 threads and again at 4, stopped in its third
iteration:

::

   [INFO DRT-0199]   Number of violations = 204.
   [INFO DRT-0199]   Number of violations = 169.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin engine\[0\].u_engine/victim_word1\[28\]$_DFFE_PP_/SE does not have access point

The pin is again the scan enable of an SDFHx1. The stage caught the error,
removed the wires of that pin's net and routed again. The second attempt
began with 15,182 violations, as a route from the guides alone does, so the
stop had left the block's wires out of the database and the whole block was
routed again. It went from 15,182 violations to 169 in four iterations and then kept those
169 through the 64th, the same count that the first attempt had held before
it stopped. The stage then failed to write its marker file:

::

   [ERROR ODB-0269] Unable to open $flow_dir/reports/5_3_eco_drc.rpt to write markers

tee passes its command on as a list of words without substitution, so the
marker path kept its variable name. The stage now builds the command as a
list with the path in it. This defect is in the release commit, where it
did not act, because the ECO stage of five_margin and of release_one added
no buffer and ran no route.

So the ECO route is not shown to work on this block. The recovery from
DRT-1231 does what it was written to do, but a route that starts from the
routed block and two new buffers ends with 169 violations that the router
does not clear, and the markers were not seen because of the defect above.
What they are, and whether the new buffers' placement causes them, is open.
Until it is known, hold is taken with its margin at global route, where the
placement is still free.

The markers were read later (runs/eco_route.rst). All 169 are spacing
markers of the clock tree's nets under their double-spacing rule, which a
reroute of the unchanged routed database reports too. The ECO stages now
take that rule off before they route, and both ECO cases of release 1.1
routed to 0 violations.
