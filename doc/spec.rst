Peace-LPE specification
=======================

Peace-LPE is the longitudinal power profile estimator of the 400G subcarrier
coherent DSP. It sits on the receive side behind carrier recovery and
estimates the launch power of the link against distance. Dispersion walks one
subcarrier past another, so the cross-phase modulation that an aggressor
subcarrier puts on a victim appears as a correlation between the aggressor's
power and the victim's phase residual at a delay that maps to a distance. The
block measures that correlation over 256 symbol delays for several ordered
lane pairs at once.

The block is one flat ASAP7 partition clocked at 1.0 GHz. It holds about
49,000 standard cells and 16 + NUM_ENGINES two-port register-file macros.
The requirements plan six engines and 22 macros and accept five to seven
engines once trial synthesis gives the area. The first flat synthesis gave
57,517 standard cells at six engines and 52,247 at five (run record of the
synthesis), so the block is built with five engines and 21 macros. Keeping
the lane and engine modules apart, so that the replicated registers of the
plan stay replicated, brings the five-engine netlist to 57,245 cells at the
frozen RTL. The locked limits plan 57,000 cells for this netlist, since the
requirements' figure of about 49,000 was estimated for six engines. The port list, the register map and the
behaviour seen at the ports are in the interface specification. This
document fixes the function, the arithmetic, the pipeline, the floorplan and
the clocking.

Parameters
----------

============  =======  ============================================
name          value    meaning
============  =======  ============================================
NUM_ENGINES   5        pair engines, 5 to 7, and the pairs measured per window
SCAN_CHAINS   16       scan chains, each with one input and one output
============  =======  ============================================

The macro count follows the engine count: 16 history macros
(fakeregfile_64x64) and NUM_ENGINES accumulator macros (fakeregfile_128x64).

Function
--------

Every clk cycle carrier recovery offers one word on the carrier-recovery
bus: eight symbols for each of the eight lanes (subcarriers), each symbol an
8-bit unsigned power and a 6-bit two's complement phase residual, qualified
by cr_valid. Eight symbols a cycle at 1.0 GHz is exactly 8 GBd, so a cycle
with cr_valid low is a gap in the symbol stream and never a spare cycle.

A run is started by firmware. It consists of WINDOWS windows. A window is
one capture followed by two sweeps:

1. The capture writes 128 consecutive valid words (1,024 symbols of every
   lane) into the history, after each power symbol is reduced by its lane's
   running mean. It also keeps the phases of two victim words, VICTIM_WORD0
   and VICTIM_WORD1, of every lane.
2. Sweep 0 correlates the aggressor history with the phases of
   VICTIM_WORD0 of the victim lane at 256 delays, one delay bin per cycle, in
   every engine at once. Sweep 1 does the same for VICTIM_WORD1.

Each engine adds its products into its own 256 bins. After the last window
the block raises irq and firmware reads the bins.

Ingress arithmetic
~~~~~~~~~~~~~~~~~~

Lane l (0 to 7) carries the powers p[l][i] = cr_power[64l+8i+7:64l+8i] and
the phases q[l][i] = cr_phase[48l+6i+5:48l+6i] for symbol i = 0 to 7. Symbol
0 is the earliest in time.

Each lane keeps a running mean m, a 24-bit unsigned number with 16 fraction
bits, cleared by the clk-domain reset. Let n count the valid words of the
lane since the clk domain left reset, let S(n) be the sum of the eight
powers of word n (0 to 2,040), and let k be the mean shift (0 to 15) held in
the clk domain. Then

.. math::

   m(0) = 0, \qquad
   m(n+1) = m(n) + \left\lfloor \frac{S(n) \cdot 2^{13} - m(n)}{2^k} \right\rfloor

where the division is rounded towards minus infinity (an arithmetic right
shift). Because S(n) \cdot 2^{13} is at most 255 \cdot 2^{16}, m stays
within 0 and 255 \cdot 2^{16} and never overflows 24 bits. Word n is reduced
by the integer part of the mean before word n enters it:

.. math::

   a[l][8 \cdot n_c + i] = \mathrm{sat}_8\left(p[l][i] - \lfloor m(n) / 2^{16} \rfloor\right)

where sat8 clamps to -128 and 127 and n_c is the word's index within the
capture. The reduced symbol a is what the history stores. The mean keeps
running across captures and sweeps and between runs; only valid words
update it, so gaps do not change it.

The mean shift k is sampled into the clk domain when a START is accepted. A
word that reaches the pins after the START access has completed uses the new
value. A word that reaches the pins before the START access begins uses the
old value.

Capture
~~~~~~~

The first capture of a run starts with the first valid word at the pins in
the cycle of the first frame marker after the START is accepted, or in a
later cycle. A frame marker acts whether or not cr_valid is high in its
cycle. A marker that reaches the pins after the START access has completed
is always seen. One that reaches the pins during the START access may or may
not be seen, and the capture record tells firmware which marker was used.

A capture needs 128 consecutive valid words. When cr_valid is low during a
capture, the capture starts again at word 0 with the next valid word, and
the capture record is latched again. A restarted first capture does not wait
for another marker.

Capture word c (0 to 127) of lane l is written to that lane's even bank when
c is even and to its odd bank when c is odd, at address c / 2 (integer
division). The whole word is written (the write mask is tied high).

A symbol at the pins in cycle 0 is registered at the rising edges 1, 2 and 3
and written into its bank at edge 4, so it is in the history by the fourth
cycle. Firmware relies on this latency to tie each capture to the DSP frame
count.

At capture words VICTIM_WORD0 and VICTIM_WORD1, every lane's six-bit phases
of that word are kept unchanged (they are not reduced by any mean). Write
v0[l][j] and v1[l][j] for phase j (0 to 7) of those two words of lane l.

Let s be the pins cycle of word 0 of a completed capture. The next window's
capture starts with the first valid word at the pins in cycle s + 640 or
later. It does not wait for a marker. With cr_valid always high a window
therefore takes exactly 640 cycles: 128 capture cycles and 512 sweep cycles.

Sweep
~~~~~

Each engine e is given an aggressor lane A(e) and a victim lane V(e). Sweep
t (0 or 1) uses the victim word W_t = VICTIM_WORD_t and bins b = 0 to 255.
Bin b is the delay b - 128 symbols of the aggressor against the victim. For
bin b the first aggressor symbol is

.. math::

   s_b = 8 W_t + b - 128

and the sweep adds to bin b of engine e

.. math::

   x_e(b, t) = \sum_{j=0}^{7} a[A(e)][s_b + j] \cdot v_t[V(e)][j]

Each product is an int8 times an int6, so the magnitude of x is at most 8 x 128 x 32 =
2^15 and fits 17 bits. The range of VICTIM_WORD (16 to 111) keeps s_b within
0 and 1,015 for every bin, so every aggressor symbol comes from the current
capture and no history address wraps.

Hardware reads words w = s_b / 8 and w + 1 in the same cycle: the even bank
at address (w + 1) / 2 and the odd bank at address w / 2. A lane aligner
picks the eight bytes that start at offset s_b mod 8. All engines sweep in
lockstep, so every lane reads the same addresses, and one aligner per lane
serves all engines.

Accumulation
~~~~~~~~~~~~

Bin b of engine e is a 32-bit two's complement number held in half b mod 2
(half 0 is bits 31 to 0) of word b / 2 of the engine's accumulator. For a run
of N windows with sweeps indexed as above,

.. math::

   B_e(b) = \sum_{w=0}^{N-1} \sum_{t=0}^{1} x^{(w)}_e(b, t) \;\mathrm{mod}\; 2^{32}

Sweep 0 of window 0 writes x instead of adding it, which clears the bins
without a separate pass. Only that sweep writes: sweep 1 of window 0 and
every later sweep add. One bin gains at most 2^16 a window, so the window
count limit of 32,767 keeps every bin below 2^31 and the accumulation needs
no saturation. Bins keep their values after a run until the next run's
first sweep. Their contents before the first run after power-up are
undefined.

Sequencing and completion
~~~~~~~~~~~~~~~~~~~~~~~~~

The run ends when the last bin of sweep 1 of the last window has been
written into its accumulator. DONE is then set and irq rises, and BUSY
falls in the same cycle. With word 0 of the last capture at the pins in
cycle 0, this is rising edge 650 of clk. irq stays high until firmware clears DONE, or until
the clk-domain reset. The engine count sets the pairs measured per window:
NUM_ENGINES ordered lane pairs a window, with the 56 ordered pairs rotated by
firmware across runs.

Capture record
~~~~~~~~~~~~~~

The clk domain counts frame markers and frame words:

* The marker count is 16 bits, wraps, is cleared by the clk-domain reset and
  counts every cycle in which frame_mark is high at the pins. In a marker's
  own cycle it already includes that marker.
* The frame-word counter is 16 bits. It is 0 in a marker's cycle and
  advances by one in every other cycle, whether or not cr_valid is high, and
  holds at 65,535. The clk-domain reset sets it to 65,535.

At the start of each capture (and again at each restart) the block latches
the frame-word count and the marker count of word 0's pins cycle, the
capture index (the window number within the run, 0 to WINDOWS - 1) and sets
the record-valid bit. The clk-domain reset and an accepted START clear the
record-valid bit. Firmware reads the record as one snapshot (interface
specification, RECORD). The latched fields have no reset. While the
record-valid bit is 0 the read returns 0 in their place and a marker count
of 0, whether before the first capture, after a START or after the
clk-domain reset.

Pipeline
--------

=======  =================================================  ==================
stage    work                                               place
=======  =================================================  ==================
R1       input register, directly behind the pins           ingress band
R2       raw symbols, power sum of the word                 ingress band
R3       mean update and reduction into the write register  lane channel
write    history bank write at the next edge                history macros
S0       bin address and offset, one copy per lane column   lane channel
S1       history read, aligner, aligner register            lane channel
S2       lane select at the engine, select register         engine column
S3, S4   eight products, adder tree to 17 bits              engine column
S5-S7    accumulator read data, add, write register         engine column
=======  =================================================  ==================

The capture control acts on the R2 stream and registers the write enable and
address into R3 beside the data. Bin 0 of sweep 0 is issued in the cycle
after capture word 127 is in R2, so its history read comes one edge after
the last capture write. The accumulator read of a word is issued early
enough that its data meets the sum of the word's even bin. A word is read
once, its two halves are updated on consecutive cycles and it is written
once, so no read of a word is in flight while that word is written. The
write flag of sweep 0 of window 0 travels down the pipeline with its bin, so
the last bins of sweep 0 still write while the first bins of sweep 1 add.

The running mean is updated from registered data and used one word later,
so the reduction path is one subtractor and one saturator deep. Every long
path found at placement is fixed in the RTL by adding or moving a register.

Clocks and resets
-----------------

========  ========  ==========================================================
clock     period    domain
========  ========  ==========================================================
clk       1.000 ns  ingress, history, engines, sequencer, clk side of commands
pclk      5.000 ns  APB register file and the pclk side of commands
========  ========  ==========================================================

The two clocks are asynchronous. In the shift mode both run at 10 ns.

Each reset is an active-low asynchronous input. A two-flop reset
synchronizer in each domain brings the reset into step with the domain's
clock. The pin sets its first stage at once, the second stage falls at
the next rising edge, and every flop of the domain takes the reset at the
edge after that, all at the same edge. The reset is released on the second
rising edge of the domain's clock after the pin rises. Every other flop has
a synchronous reset or none, so that every functional flop is a scan flop.
A second synchronizer of the same kind clocked by pclk watches rst_n, so
that the pclk side's command handling knows when the clk domain is in
reset.

Two more synchronizers on pclk have both stages cleared by the pin, so
their outputs fall with it. The one on presetn holds pready, pslverr and
prdata at 0 from the moment presetn falls, and the one on rst_n drives
STATUS.CLK_RESET. Nothing else takes them, so no group of flops meets a
reset that falls between its clock edges.

The minimum length of each reset is 20 ns, four pclk periods. That covers
the reset synchronizer of its own domain, the two-flop synchronizer through
which the other domain sees it, and the return of the command handshake to
idle. Both clocks must run during a reset. The behaviour of each reset alone
is given in the interface specification.

Crossings
---------

=====================  ==============  ==========  =========================================
signal                 from            to          scheme
=====================  ==============  ==========  =========================================
command request        pclk            clk         two-flop synchronizer
command payload        pclk            clk         held data, sampled when the request arrives
command acknowledge    clk             pclk        two-flop synchronizer
command response       clk             pclk        held data, sampled when the acknowledge arrives
BUSY, DONE             clk             pclk        two-flop synchronizer each, independent bits
rst_n                  pin             clk, pclk   reset synchronizer in each domain, and one
                                                   on pclk that falls with the pin
presetn                pin             pclk        reset synchronizer, and one that falls with
                                                   the pin
=====================  ==============  ==========  =========================================

The command handshake is four-phase. The pclk side raises the request with
the payload held stable, and lowers it when the acknowledge arrives or when
it sees the clk domain enter reset. The clk side acts on a rising request
only while it is out of reset and has seen the request low since its reset,
answers with the response held stable, raises the acknowledge, and lowers
it when the request falls. A new request waits until the acknowledge is low
again. The payload carries the command, the bin address and the whole
configuration, so that the clk domain samples the configuration at the
START that uses it and a later pclk reset cannot disturb a running run. The
pclk side copies the configuration into the payload registers, which have
no reset, when the command access starts, so a pclk reset that cuts a
request short leaves the clk side the configuration written before it. The
frame record and the bin values reach the pclk side only as command
responses, never bit by bit.

Every crossing is timed with a maximum delay of 1.0 ns without clock
latency, and its hold check is removed.

Floorplan
---------

The core is a 2:1 rectangle sized from the first synthesis at 53%
utilization, counted as standard-cell plus macro area over core area. At the
plan's estimate of 6,300 um2 of cells and 5,431 um2 of macros the core is
about 212 x 106 um. The outline is fixed at RTL freeze, and its measured
value is given in the run record that made it.

Data moves from the north edge to the south edge, and the bands follow it.

=========================  =======  =========================================================
band, south to north       height   content
=========================  =======  =========================================================
south edge                 6 um     APB unit and the crossings, frame marker and irq
                                    registers, reset synchronizers
engines                    38 um    NUM_ENGINES columns, each an accumulator macro with its
                                    pins facing its engine's logic and lane select
lane select                18 um    the 512-bit distribution on M4 and M6, aligner registers
history                    32 um    eight lane columns in lane order, each even bank (pins
                                    east) and odd bank (pins west) facing a 9.8 um channel
                                    that holds the lane's write register and aligner
ingress                    10 um    input registers under their pins, mean and reduction
=========================  =======  =========================================================

The lane-select band carries the widest traffic of the block: every cut
between engine columns is crossed by all 512 aligned bits. At 70% track use
the bus needs about 730 horizontal tracks. The band gives about 600 on M4
and M6 after power straps, so part of the bus runs on M6 over the history
macros, whose obstructions stop at M4.

All macro pins lie on the west long edge on M4, so R0, MX, MY and R180 are
the legal orientations, and each macro faces its logic. Macro origins are
snapped so that the pins lie on M4 tracks.

Layers and power
----------------

Signals use M1 to M7. Every third M7 track counted from the die's west edge
(track index 0, 3, 6 and so on) is reserved for the DSP top over the full
die height and carries no shape of this block, power included. M8
(horizontal) and M9 (vertical) carry power only and hold the block's power
pins. The grid is M1 and M2 rails, M5 and M6 straps, M7 straps at minimum
width on unreserved tracks, and M8 and M9 straps. Macros join the grid
through their M4 rails to M5.

The static drop limit is 3% of the supply on each rail. The macros draw
1.2 mW (history) and 1.8 mW (accumulator) during a sweep, 28.2 mW in all at
five engines, on top of the logic's power from the sustained workload.

Clock tree
----------

clk enters at the middle of the south edge and pclk beside the APB pins. One
tree serves the flops and the macro clock pins of the clk domain. The
limits are 80 ps of skew and 350 ps of insertion delay at any flop or macro
clock pin, at the slow corner, and the plan aims at 60 ps and 300 ps. Clock
gates (ICG cells with the test enable on scan_en) sit on each engine, on
each lane aligner and on the capture registers. Port registers sit within
50 ps of the mean clock arrival, and hold buffers stay under 10% of cell
area.

Release 1.2 schedules the tree. The tree builder balances a gated branch
with delay buffers ahead of its gate. Where all the flops below such a
buffer land more than half its delay after the median flop, the buffer is
removed, and a gate whose flops all land that far before the median gets
one more. Each register file is then clocked about 20 ps ahead of the mean
arrival of the flops that launch into it, since every macro input has a
50 ps hold time and its setup paths have over 400 ps to spare. Its clock
buffer hangs one level above the leaves and is sized to that target. A
higher level would load the upper nets and delay the flops below them,
which the skew limit does not allow.

=================================  ========================================
figure                             plan of release 1.2, slow corner
=================================  ========================================
flop arrival                       the tree's own, about 293 to 330 ps
macro clock pin                    20 ps before its launching flops' mean
                                   arrival, within about 10 ps
gated branch                       within half a delay buffer (about 11 ps)
                                   of the median flop
=================================  ========================================

The hold repair works by class of endpoint: register-file inputs,
functional flop inputs with the ports, and scan inputs. Each class is
repaired at its margin with the others' checks off, and each new delay cell
is then made the smallest of HB1xp67 to HB4xp67 that keeps its margin.
Release 1.0 repaired all endpoints at 15 ps after the tree and at 20 ps
after global route. Release 1.2 repairs at 15 ps at both stages, and the
routed ECO stage repairs what extraction took below 12 ps.

Scan
----

Every functional flop is a scan flop except the synchronizer stages. Chains
are kept per clock domain, hold at most about 600 flops, are stitched by
location and never end on a synchronizer's first stage. In the shift mode
scan_en is 1, both clocks run at 10 ns and the clock gates are transparent.
Before stitching, scan_out is tied low.

In release 1.2 each chain keeps the flops that the stitch by location gave
it, and is ordered again once the tree is built. The flops of one leaf
clock net follow one another, and the leaves follow one another from the
latest mean arrival to the earliest. Every SI is then fed from a flop of its
own leaf or from one clocked later, so a shift path meets hold through its
clock-to-output delay alone.

Six-engine derivative
---------------------

peace_lpe6 is the block at the requirements' planned size: six pair
engines, 22 register files (16 history banks and 6 accumulators) and six
lane pairs a window, so firmware covers the 56 ordered lane pairs in 10
windows instead of 12. It is built from the RTL and the flow scripts of the
five-engine block, laid out in an outline of its own and signed off beside
it. The five-engine block stays the default and is built as before.

The top module stays peace_lpe, so one testbench serves both designs. The
engine count reaches the RTL as the define LPE_ENGINES=6, which gives
NUM_ENGINES its value. The derivative's design list sets it for every
simulation and proof of the RTL and its netlists, and its synthesis sets
the same value. Without the define NUM_ENGINES is 5, and the five-engine
netlists are those of release 1.2. The window length, the pipeline and the
sweep latency are those of the five-engine block, with no register stage
added, and ports, pin sides, clocks, resets and modes keep their names. The
hand-off views carry the cell name peace_lpe6, so that a library holding
both designs keeps them apart (integration notes).

=====================================  ==========================================
figure                                 six-engine derivative
=====================================  ==========================================
NUM_ENGINES                            6
pairs per window                       6
window length                          640 clk cycles
macros                                 16 fakeregfile_64x64, 6 fakeregfile_128x64
macro area                             5,430.7 um2
standard cells at first synthesis      63,302 cells, 7,702.6 um2
die                                    226.800 x 113.400 um (25,719.1 um2)
core                                   222.480 x 111.240 um, 412 rows
utilization at the floorplan           53.07%
=====================================  ==========================================

The outline is sized once from the derivative's first synthesis, with the
lane and engine modules kept, by the block's sizing script. The standard
cells and macros take 7,702.6 + 5,430.7 = 13,133.3 um2, which at 53% asks
for a core of 24,780 um2. A 2:1 core of that area is 111.31 um high, which
rounds to 412 rows of 0.27 um, 111.240 um, and the core is twice that wide.
The die adds four rows above and below and twice that on each side. The
outline is frozen at its first floorplan and written to the flow as
flow/outline_6.tcl. Whole rows leave the utilization at 53.07%, and the
floorplan check accepts 53% within one point.

Floorplan. The bands keep their order and their origins above the core's
south edge. The accumulators stand 8.0 um above it and the history banks
64.0 um above it, as in the five-engine block, so the south band, the
engine band and the lane-select band keep their heights. The core is
4.05 um (15 rows) taller than the five-engine core, and all of that goes to
the ingress band at the north edge, which grows from 15.2 to 19.2 um.

=====================  ===================  ========================================
band                   from the core's      content
                       south edge
=====================  ===================  ========================================
south                  0 to 8.0 um          APB unit, crossings, port registers
engines                8.0 to 41.6 um       six accumulators, 33.6 um tall, and
                                            their engines' logic
lane select            41.6 to 64.0 um      the 512-bit distribution, aligners
history                64.0 to 92.0 um      16 history banks, 28.0 um tall
ingress                92.0 to 111.24 um    input registers under their pins
=====================  ===================  ========================================

The engine band holds six columns of 37.08 um, each with its accumulator at
the column's west side and its pins facing east into the engine's logic.
The history band holds the eight lane columns of 27.81 um in lane order.
The even bank of each lane stands at the west edge of its column with its
pins east, the odd bank at the east edge with its pins west, so the lane's
channel is 11.09 um wide. Neighbouring lane columns therefore stand back to
back, an odd bank against the next lane's even bank, with no gap beyond the
snap of the macros onto the M5 tracks, which their 2 um halos cover. The
ingress pins are M5 stubs on the north edge in lane order, lane 0 at the
west end, 112 to a lane column at 0.24 um (five M5 tracks), the widest
whole-track pitch that fits 113 pitches into 27.81 um. cr_valid sits
between lanes 3 and 4. APB, frame_mark, irq, the clocks, the resets and
scan stay on the south edge. The reserved M7 tracks are counted from the
die's west edge as in the five-engine block (track index 0, 3, 6 and so
on) and are free over the full height. M8 and M9 carry power and its pins.

Lane select. Each lane's 64 aligned bits now reach six engines. The longest
path runs from lane 7's aligner near the east end of the lane-select band
to engine 0 at the west end, about 205 um against 195 um at five engines.
It is closed by placement and buffering, with no register stage. A stage
would lengthen the sweep by one cycle and change the model, and would be
added only where the derivative's placed timing shows a miss on these
paths that buffering cannot close. This section then changes with it.

Clock tree. The clock structure of release 1.2 carries over unchanged: one
tree for the flops and the 22 macro clock pins, gated branches balanced,
each register file clocked about 20 ps ahead of the flops that launch into
it, scan chains ordered along the tree, and hold repaired by class of
endpoint. The die is 8.1 um wider, and clk still enters at the middle of
the south edge. The limits stay 80 ps of skew and 350 ps of insertion at
the slow corner, as the block's clock check counts them, and the hold
cells aim at 5% of cell area. The 20 ps advance of a register file's clock
helps the hold of the paths into it and costs the same 20 ps on the paths
from its read data into the engine's flops. The hold repair's data class
covers those at FF. The block's clock check counts the macro clock pins
and the flops together against the 80 ps, so the advance lies inside it.

Power. The grid keeps the five-engine block's pitches and layers. The
macros draw 16 x 1.2 + 6 x 1.8 = 30.0 mW during a sweep on top of the
logic's own power, against 28.2 mW at five engines. The static drop limit
stays 3% on each rail.

1.2 GHz speed grade
-------------------

peace_lpe_1200mhz, released as release 2.0, is the five-engine block with
clk at 1.2 GHz, a period of 0.833 ns, at the slow corner (SS, 0.63 V,
100 C). It serves a DSP whose carrier recovery runs its bus at up to
1.2 GHz. It keeps release 1.2's outline, ports, pin shapes and pin order,
so the top replaces release 1.2 with it without a floorplan change, and its
hand-off views keep the cell name peace_lpe. Every other figure of the
requirements stays as it is, except the sweep power of the register files,
which scales with the clock. The grade has its own design list and
sign-off configuration, which name the RTL of this section and the grade's
constraints. Releases 1.0 to 1.2 and the derivative keep their own RTL,
kept under releases/.

Symbol rate. A capture needs 128 consecutive valid words (Capture), and
the sweeps take 512 cycles whatever cr_valid does. With a valid word in
every cycle the bus carries eight symbols of each lane a cycle, 9.6 GBd a
subcarrier, and a window takes 640 cycles, 533 ns. The 8 GBd link of the
requirements fills a 1.2 GHz bus in five cycles of six. A cycle with
cr_valid low is a gap, as at 1.0 GHz, so it restarts the capture, and on
such a bus no capture completes: the capture restarts after at most five
words and irq never rises (run record of the grade, window length). The
grade therefore serves a link whose carrier recovery hands over each
capture's 128 words in consecutive cycles, which a 9.6 GBd link does, and
an 8 GBd link only where carrier recovery holds the words of a capture
back to back. A window that counts valid words instead of consecutive ones
(128 x 1.2 + 512 = 665.6 cycles on average at five in six) would change
what the ports see on a gap, which the grade keeps as release 1.2's, and is
not made. The distance that one bin stands for follows the symbol rate and
is firmware's scale.

=====================================  ===========================================
figure                                 1.2 GHz grade
=====================================  ===========================================
clk period, uncertainty                0.833 ns, 30 ps setup and 8 ps hold
pclk, shift mode                       5.000 ns, 10.000 ns, as the block
window, valid word every cycle         640 cycles, 533 ns, 9.6 GBd
window, five valid cycles in six       no capture completes
pairs per window, pairs per us         5, 9.38 with a valid word every cycle
crossing and reset bound               0.833 ns, one clk period
register files during a sweep          1.44 mW a history bank, 2.16 mW an
                                       accumulator, 33.84 mW in all
NUM_ENGINES, macros                    5, 21 as release 1.2
=====================================  ===========================================

Budgets at 0.833 ns. The port delays are the requirements' figures in ns,
unscaled, so the share of the period left inside the block shrinks. A
register-to-register path has 803 ps after the setup uncertainty, less the
capture flop's setup time and the 5% derates. Port budgets count from the
mean clock arrival at the registers, so a register at the late end of the
tree has less than the table gives.

=========================  ==============  ===============================================
path                       external delay  left inside the block at 0.833 ns
=========================  ==============  ===============================================
cr_* to input register     0.400 ns        403 ps from the pin to the register under it
frame_mark                 0.550 ns        253 ps to a register beside its pin
irq                        0.500 ns        303 ps from the mean clock arrival to the pin
APB, pclk                  2.500 ns        2.470 ns of the 5.000 ns pclk period, as the block
clk scan ports, func mode  0.400 ns        403 ps, as release 1.2
pclk scan ports            2.000 ns        2.970 ns, as the block
shift mode ports           4.000 ns        5.970 ns of the 10.000 ns shift period, as the block
=========================  ==============  ===============================================

The history read takes 218 ps, 240 ps with the register files' 10% derate,
and the aligner's select into its register brings that path to about
500 ps. Each register file is clocked about 20 ps ahead of the flops that
exchange data with it. That gives the paths from its read data 20 ps more
setup time and 20 ps less hold margin, and takes 20 ps of setup time from
the write data, address and enables that the engines and lanes launch into
it. A clock-gate enable is checked against the gate's own clock, which
leaves the tree above the flops that the gate drives, so an enable has less
than a period.

Timing restructure. The grade adds no register stage anywhere, so the
window stays 640 cycles, the ingress latency stays four cycles, and every
port keeps its cycle behaviour, irq and the APB reads included. Release 1.2's
final layout timed at 0.833 ns misses by 28 ps on lane 7's running-mean
update, and by 14 ps on the lane-select registers of engine 3. Release 1.2's
RTL placed at 0.833 ns has its worst paths into the mean, and they start at
the lane's shift-out mask (+66 ps), which drives 10 loads and an inverter
with 32 more since synthesis decodes the shift from it, and at the lane's
shift register (+81 ps), while the recurrence from the mean to itself has
+110 ps. The sequencer's victim_load and capture_write reach the aligner and
capture gates of all eight lanes across the die. The RTL is restructured
inside each cycle, and every register that it adds holds in every cycle the
value of the register or logic that it replaces.

- Running mean. The recurrence m(n+1) from m(n) cannot be pipelined, and it
  stays as in release 1.2: one shift of m beside the compare of the masked
  low bits, one carry-save level and one carry-propagate adder whose carry
  is the borrow. Arrangements that took the borrow out of the carry,
  decoded the shift into one-hot selects or formed the sample's terms a
  cycle early all made the recurrence itself slower (run record of the
  grade). The mean shift k is a clk-domain register of the command unit,
  loaded from the START payload when a START is accepted and set to 4 by
  the clk-domain reset. The lane keeps one register copy of k for each
  slice of six mean bits, and each loads from the command unit's register
  in every cycle, as release 1.2's single copy did. So every copy lags the
  command unit's k by exactly one cycle. The shift of m is written out as a
  logarithmic shifter level by level, each multiplexer selected by the copy
  of its own slice, so the levels are shared and no select drives more than
  six multiplexers of a level. The sample's shift reads the copy of the top
  slice, whose multiplexers are the fewest.
- Clock-gate enables. The aligner and capture gates take their enables
  from registers in the lane, loaded from the sequencer's next values of
  victim_load and capture_write. Those sequencer registers load in every
  cycle with no enable, so their next value is the logic at their inputs,
  and the lane registers hold their values in every cycle, reset included.
  The aligner's victim-phase select is registered the same way.
- Lane select. The paths from the aligners to the engines' select
  registers are closed by placement and buffering, as in release 1.2.

==============================  =============  ====================================================
register                        unit           holds in every cycle
==============================  =============  ====================================================
slice[s].shift, s = 0 to 3      ingress lane   k, selecting the shifter's multiplexers of mean
                                               bits 6s to 6s + 5, and for s = 3 the sample's shift
capture_enable                  history lane   the sequencer's capture_write
phase_load                      lane aligner   the sequencer's victim_load, either word
aligner_enable                  lane aligner   that, or'ed with the lane's read-valid of the
                                               cycle before
==============================  =============  ====================================================

The four copies of k replace the lane's single shift register, and the
aligner's copy of the read-valid is gone. The added flops join the scan
chains, so the chain lengths differ from release 1.2's and the top's test
patterns are written again for the grade. Every other port sees the same
values in the same clk cycles as release 1.2 for the same sequence of
clk-domain events. Seen from pclk, a run ends sooner in time, so a status
poll at a fixed pclk count may find DONE earlier, and an access that is
refused while BUSY may be accepted instead.
