Hold buffers by endpoint (five_margin)
======================================

Release 1.0 of Peace-LPE is the layout of run five_margin. Its hold repair
left 7,569 hold buffers of 758.1 um2, 9.02% of the cell area against the
limit of 10%. This record sorts every one of them by the endpoints that it
serves, so that the next release can set its global-route hold margin for
each class of endpoint. The figures come from scripts/hold_diagnosis.tcl,
run from the repository root on five_margin's databases in build/flow with
4 threads, in 189 s:

::

   DIAGNOSIS_OUT=<folder> openroad -threads 4 -exit -no_init scripts/hold_diagnosis.tcl
   ...
   pass  hold-diagnosis   7569 hold buffers, 6695 endpoints in 15 classes, 189 s

The script reads 4_1_cts.odb and 5_1_global_route.odb for the names of
their hold buffers and times 6_final.odb at FF on 6_final.spef, set up by
flow/corners.tcl as the final stage does. It then runs itself once more on
5_1_global_route.odb with the global-route estimates and reads back the hold
slack of the same endpoints there. No cell was added between
5_1_global_route.odb and 6_final.odb, so every one of the 6,695 endpoints
was found in both by its pin name.

The buffers
-----------

A hold buffer is an instance named hold<N>. The stage that added it is the
first of 4_1_cts.odb and 5_1_global_route.odb that holds its name, and a
buffer in neither would be the routed ECO's. The repair lines of the stage
logs agree with that count:

::

   4_1_cts.log           [INFO RSZ-0046] Found 4069 endpoints with hold violations.
                         [INFO RSZ-0032] Inserted 5275 hold buffers.
   5_1_global_route.log  [INFO RSZ-0046] Found 2317 endpoints with hold violations.
                         [INFO RSZ-0032] Inserted 2294 hold buffers.
   5_3_eco.log           [INFO RSZ-0033] No hold violations found.

Almost all of them are the hold-delay cell:

====================  =======  ======  ==========  ============
master                buffers  um2     clock tree  global route
====================  =======  ======  ==========  ============
HB4xp67_ASAP7_75t_R   7,077    722.6   4,783       2,294
BUFx2_ASAP7_75t_R     492      35.9    492         0
====================  =======  ======  ==========  ============

The 492 BUFx2 cells all date from the clock-tree stage, whose repair table
ends with 492 resized cells. One HB4xp67 adds 45.1 ps at FF at the median,
read from the scan inputs that carry a single buffer.

How the endpoints are sorted
----------------------------

Each buffer's output is followed through further hold buffers and through
plain buffers and inverters that drive no clock net, to the first pins that
are none of these. Such a pin is a flop's D or SI, a register-file input, an
output port, or the input of another gate. Register-file inputs are grouped
by macro and by the pin groups of the Liberty and LEF views (wdata_in,
wmask_in, waddr_in, wen_in, raddr_in, ren_in). The wmask_in pins are tied
high and no hold buffer serves one, nor a ren_in pin of a 128x64 file. No
buffer reaches an output port.

Every endpoint is timed by its worst hold path at FF, and a gate input by
the worst path through it. A D endpoint is split by that path. Its launch
and capture are on the same branch when both flops sit behind the same
clock-gate output, or both on the free tree of the same clock port, and the
path is direct when only buffers and inverters lie between the flops. A D
launched from an input port is a class of its own. A buffer whose endpoints
fall in more than one class is counted once, as mixed.

The figures below are in ps at FF on the extracted database. Skew is the
capture minus the launch clock arrival as timed, with the early and late
derates, and CRPR is the common-path credit that the hold check takes off
it. OpenSTA gives that credit only in its reports, so the script solves it
from the required time and the path's clock skew, and the same solution
gives back the 8 ps hold uncertainty of the SDC on every path. For an input
port the launch is the port's data arrival, which the SDC counts from the
clock pin of the register nearest the mean arrival. Data is the path's
delay from the launch without the hold buffers' own delay, and hold is the
library hold time. Bare is the slack less the hold buffers' delay, and met
counts the endpoints whose bare slack is not negative. Bare slack is
arithmetic on the timed path, not a timing of the block without its
buffers, since taking a buffer out also changes the load and the slew of
its driver.

Classes
-------

===========================  =========  =======  =====  ==========  ============  ===
class                        endpoints  buffers  um2    clock tree  global route  ECO
===========================  =========  =======  =====  ==========  ============  ===
fakeregfile_64x64 wdata_in   1,024      1,129    102.1  1,129       0             0
fakeregfile_64x64 waddr_in   96         98       8.8    98          0             0
fakeregfile_64x64 wen_in     16         19       1.9    19          0             0
fakeregfile_64x64 raddr_in   96         153      15.6   152         1             0
fakeregfile_64x64 ren_in     16         1        0.1    1           0             0
fakeregfile_128x64 wdata_in  320        406      41.4   406         0             0
fakeregfile_128x64 waddr_in  35         43       4.4    43          0             0
fakeregfile_128x64 wen_in    5          4        0.4    4           0             0
fakeregfile_128x64 raddr_in  16         16       1.6    13          3             0
scan SI                      3,576      3,077    314.0  977         2,100         0
D same branch direct         212        24       2.4    3           21            0
D other branch direct        35         16       1.6    16          0             0
D from input port            896        1,686    172.1  1,590       96            0
gate input                   352        116      11.8   76          40            0
mixed                        1,534      781      79.7   748         33            0
total                        6,695      7,569    758.1  5,275       2,294         0
===========================  =========  =======  =====  ==========  ============  ===

A mixed buffer's endpoints are counted in their own classes as well. Its
make-up is wdata_in of a 64x64 file with a scan input (347 buffers), D same
branch direct with wdata_in of a 128x64 file (101), the same with a scan
input (71), wdata_in of a 128x64 file with a scan input (62), waddr_in of a
64x64 file with a scan input (40), a gate input with a scan input (37),
raddr_in of a 64x64 file with a scan input (35), and 88 buffers in eight
smaller mixes.

Timing at FF on the extracted database (10th percentile, median and 90th
percentile for skew and data, medians elsewhere, and the median and worst
slack):

===========================  ==================  ====  ===================  ====  ============  ===========  =====  =====
class                        skew                CRPR  data                 hold  buffer delay  slack        bare   met
===========================  ==================  ====  ===================  ====  ============  ===========  =====  =====
fakeregfile_64x64 wdata_in   37.7 / 44.1 / 55.7  0.0   34.8 / 37.5 / 59.6   50.0  102.3         37.2 / 18.1  -63.8  0
fakeregfile_64x64 waddr_in   37.2 / 44.0 / 55.3  0.0   34.7 / 36.7 / 62.6   50.0  101.8         36.6 / 26.3  -64.5  0
fakeregfile_64x64 wen_in     35.6 / 37.5 / 40.0  19.5  32.9 / 35.3 / 44.9   50.0  99.3          58.8 / 51.7  -41.5  0
fakeregfile_64x64 raddr_in   33.2 / 36.4 / 48.2  19.6  33.5 / 35.9 / 38.5   50.0  102.2         62.3 / 12.1  -38.9  0
fakeregfile_64x64 ren_in     34.7 / 40.4 / 44.4  11.5  61.9 / 65.1 / 71.5   50.0  61.4          43.3 / 20.1  -16.8  0
fakeregfile_128x64 wdata_in  36.2 / 37.9 / 48.2  0.0   38.4 / 41.3 / 44.7   50.0  104.1         47.1 / 28.0  -55.8  0
fakeregfile_128x64 waddr_in  37.3 / 40.9 / 50.0  0.0   36.6 / 38.1 / 45.9   50.0  103.7         43.9 / 18.6  -59.2  0
fakeregfile_128x64 wen_in    34.0 / 34.8 / 37.4  19.0  42.0 / 52.0 / 56.4   50.0  47.8          29.9 / 17.2  -21.9  0
fakeregfile_128x64 raddr_in  35.9 / 36.8 / 43.0  17.0  53.6 / 81.3 / 86.8   50.0  63.4          65.1 / 54.1  -0.2   6
scan SI                      21.8 / 25.0 / 27.4  22.4  27.7 / 29.2 / 35.2   4.9   45.2          59.9 / 16.8  15.2   3,137
D same branch direct         23.2 / 26.4 / 28.0  22.6  36.2 / 41.0 / 51.8   4.1   39.2          63.2 / 46.3  24.6   212
D other branch direct        13.8 / 19.6 / 24.9  0.0   35.1 / 36.1 / 37.1   4.6   38.7          42.0 / 35.2  3.9    24
D from input port            23.5 / 26.3 / 30.3  0.0   13.1 / 14.2 / 16.2   -5.3  71.7          56.1 / 19.0  -15.6  0
gate input                   7.3 / 23.4 / 36.4   0.0   41.3 / 63.8 / 101.5  4.1   39.7          68.2 / 17.8  19.8   303
mixed                        24.1 / 35.8 / 51.9  0.0   26.3 / 36.0 / 58.5   50.0  81.2          51.6 / 13.8  -21.3  593
total                        22.3 / 26.1 / 44.6  8.4   15.1 / 31.1 / 44.3   4.9   47.2          58.3 / 12.1  8.7    3,682
===========================  ==================  ====  ===================  ====  ============  ===========  =====  =====

The worst endpoint of the block is lane[0].u_history/bank_even.u_macro
raddr_in[1] at +12.1 ps, the figure that sign-off reports. At SS the same
endpoints keep 134.9 ps of slack at the median and 46.4 ps at worst, so the
buffers answer the FF corner.

Loss of hold slack from the global-route estimate to the extracted
database, at the median, at the 1st percentile (the loss that 1% of the
endpoints exceed) and at worst. Near counts the endpoints within 40 ps of a
miss at global route, where a margin acts, and gives their loss:

===========================  ======  =======  =====  =====  ============  ==========
class                        median  1st pct  worst  near   near 1st pct  near worst
===========================  ======  =======  =====  =====  ============  ==========
fakeregfile_64x64 wdata_in   -0.9    5.4      6.8    711    5.5           6.8
fakeregfile_64x64 waddr_in   0.0     8.1      8.4    56     7.1           8.1
fakeregfile_64x64 wen_in     3.5     5.6      5.7    0      n/a           n/a
fakeregfile_64x64 raddr_in   1.7     8.6      10.4   4      7.8           7.8
fakeregfile_64x64 ren_in     0.7     11.1     11.1   6      0.4           0.4
fakeregfile_128x64 wdata_in  5.1     10.7     13.4   7      10.0          10.1
fakeregfile_128x64 waddr_in  6.9     10.2     10.2   5      9.3           9.3
fakeregfile_128x64 wen_in    7.3     13.9     14.2   2      4.3           4.3
fakeregfile_128x64 raddr_in  5.8     9.9      10.2   0      n/a           n/a
scan SI                      1.6     6.1      25.0   226    6.8           7.0
D same branch direct         2.9     9.6      13.4   0      n/a           n/a
D other branch direct        -2.2    2.2      2.3    18     1.1           1.2
D from input port            -0.2    4.9      8.6    91     8.2           8.2
gate input                   3.4     17.1     30.5   23     8.8           9.3
mixed                        1.8     10.5     14.3   408    7.8           10.1
total                        1.3     8.7      30.5   1,149  7.3           10.1
===========================  ======  =======  =====  =====  ============  ==========

For a gate input the loss compares the worst paths through the pin, which
need not end at the same endpoint in the two databases.

What each class shows
---------------------

Register-file inputs take 1,869 buffers of their own (176.5 um2) and most of
the mixed ones, and only 6 of their 1,624 endpoints meet hold without them.
The need is real and comes from the clocks and the view. The macro clock
pins hang below the free leaves of the clk_regs tree through a buffer of
their own, while the flops that write the files sit behind the lane and
engine clock gates on the other tree from the clk port. The two trees part
at the port, so the capture of a write pin is 38 to 44 ps later at the
median and no common path gives credit back. On top of that the typical-only
view asks for 50 ps of hold. The raddr_in, ren_in and wen_in pins get 11 to
20 ps of credit and need less. The margin plays a small part here. The
buffer count rests on the macros' clock arrival and on the view's hold time,
and the loss near the margin is 10.1 ps at worst.

Scan inputs are the largest class, 3,077 buffers and 314.0 um2, 41% of the
hold area, and 2,100 of the 2,294 buffers of the global-route stage. Of the
3,560 links fed from a flop (16 chain heads are fed from scan_in), 2,837
stay on one clock branch. Their 25 ps of skew is almost all taken back as
credit, and their bare slack is 15.6 ps at the median with 9 below zero. The
723 links between branches get no credit, and 413 of them miss without a
buffer. The endpoints of the global-route stage's scan buffers have a bare
slack of 15.9 ps at the median and none below zero, and 1,857 of them lie
between 15 and 20 ps. The 20 ps margin at global route took them in, where
the 15 ps margin of the clock-tree stage had not, and one HB4xp67 then
lifted each to about 60 ps. The class's loss near the margin is 7.0 ps at
worst. The 25.0 ps worst loss of the class is a link from lane[2] into
lane[1] that keeps 66 ps of slack. These figures suggest that a margin taken
from the class's own loss would spend far less area on the same-branch links
than 20 ps did.

D from input port covers the carrier inputs, 512 endpoints of cr_power and
384 of cr_phase, with 1,686 buffers and 172.1 um2, nearly all from the
clock-tree stage. The SDC sets their minimum input delay to 0 at the
reference register, the capturing flops are clocked 26 ps later, and the
path from the pin to D takes 14 ps, so every endpoint misses by 15.6 ps at
the median without its buffers. 790 endpoints carry two HB4xp67 and keep
56.8 ps of slack at the median, against 25.4 ps for the 106 that carry one.
Why the clock-tree stage gave most of them a second buffer is not known from
these databases. The count of this class follows the minimum input delay of
the carrier interface more than any margin.

Functional D paths need few buffers of their own. The 212 same-branch
endpoints have 24 buffers and meet hold without any delay (24.6 ps bare at
the median). Most of them take the delay of a mixed buffer that sits on a
flop's output ahead of a register-file write pin as well. The 35 endpoints
between branches have 19.6 ps of skew without credit, and 11 of them miss
without a buffer. No buffer serves a D through logic directly. The buffers
of paths through logic sit ahead of it and are counted as gate inputs.

Gate inputs are 352 pins with 116 buffers (11.8 um2). Their worst paths end
at 250 flop D pins, 90 raddr_in and 12 ren_in pins, and 303 of them meet
hold without the buffers. Their loss is the largest of all classes, 17.1 ps
at the 1st percentile and 30.5 ps at worst, on the cr_valid gates of the
lane ingress, which keep 78 ps of slack or more. Near the margin it is 9.3
ps at worst.

Mixed buffers (781, 79.7 um2) sit mostly on a flop's output that feeds both
a register-file write pin and the next flop's scan input. The repair placed
the delay at the shared driver, so the scan link carries the 80 ps or so
that the macro pin needs as well.

Across all classes the loss near the margin was 7.3 ps at the 1st percentile
and 10.1 ps at worst, over 1,149 endpoints, against 7.0 and 14.7 ps over
five_grid's endpoints in runs/hold_margin.rst. No margin has been changed in
this record, and what these figures would buy is not measured here.

Outputs and limits
------------------

The script writes hold_diagnosis.tsv (one row per buffer with its master,
area, stage, class, make-up and endpoints), hold_classes.tsv (the class
table, with the SS slack beside it), hold_endpoints.tsv (one row per
endpoint with its launch, both branches and every figure above),
hold_summary.txt and the log of the global-route session. The counts of
scan links by branch, of the global-route stage's scan buffers by bare
slack and of the carrier endpoints by buffer count were read from
hold_endpoints.tsv and hold_diagnosis.tsv.

Figures at FF come from both corners loaded together, as the flow's stages
and its final report time them. The register files have a typical view
only, so every figure into them rests on that view. The script fails when
an endpoint has no hold path at FF or at global route, and it fails plainly
on a missing or unreadable database. With DIAGNOSIS_FLOW set to a folder
that lacks 6_final.odb it stopped at once with exit status 1:

::

   FAIL  input            /var/cache/peace_lpe/diagnosis/missing_final/6_final.odb does not exist

and with a 4_1_cts.odb cut to its first 4 kB:

::

   FAIL  input            /var/cache/peace_lpe/diagnosis/corrupt_cts/4_1_cts.odb could not be read
