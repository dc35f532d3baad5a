Peace-LPE interface
===================

This document specifies what is seen at the ports and registers of
Peace-LPE, fully enough to verify the block from it. The function and its
arithmetic are in the specification.

Ports
-----

========================  ===  =====  ======  ======  ====================================
port                      dir  width  clock   edge    timing
========================  ===  =====  ======  ======  ====================================
cr_valid                  in   1      clk     north   input 0.400 ns max, 0 min
cr_power                  in   512    clk     north   input 0.400 ns max, 0 min
cr_phase                  in   384    clk     north   input 0.400 ns max, 0 min
frame_mark                in   1      clk     south   input 0.550 ns max, 0 min
irq                       out  1      clk     south   output 0.500 ns max, 0 min
pclk                      in   1              south   5.000 ns clock
paddr                     in   16     pclk    south   input 2.500 ns max, 0 min
psel, penable, pwrite     in   1      pclk    south   input 2.500 ns max, 0 min
pwdata                    in   32     pclk    south   input 2.500 ns max, 0 min
prdata                    out  32     pclk    south   output 2.500 ns max, 0 min
pready, pslverr           out  1      pclk    south   output 2.500 ns max, 0 min
clk                       in   1              south   1.000 ns clock, middle of the edge
rst_n                     in   1      async   south   active low, 20 ns minimum
presetn                   in   1      async   south   active low, 20 ns minimum
scan_en                   in   1              south   0 in the functional mode
scan_in                   in   16     clk     south   40% of the chain's period, 4.000 ns in shift
scan_out                  out  16     clk     south   as scan_in, 0 until stitched
========================  ===  =====  ======  ======  ====================================

Chain 8 is clocked by pclk, so scan_in[8] and scan_out[8] count from pclk
and take 2.000 ns in the functional mode, where the other chains take
0.400 ns. clk and pclk run at the periods of this table. Either may stop
outside a reset and run again without loss of state, and a command access
waits while clk is stopped. Every input is driven as by BUFx2_ASAP7_75t_R
and every output drives 10 fF. Port delays count from the mean clock arrival at the block's
registers. On the north edge the pins of lane 0 lie at the west end, each
lane's power bits precede its phase bits, and cr_valid lies between lanes 3
and 4.

Carrier-recovery bus
~~~~~~~~~~~~~~~~~~~~

A word is sampled at every rising edge of clk at which cr_valid is 1. Lane l
carries its eight powers in cr_power[64l+63:64l] and its eight phases in
cr_phase[48l+47:48l], symbol 0 in the lowest bits. Powers are unsigned,
phases two's complement. The bus has no back-pressure: a word offered while
the clk domain is in reset is dropped, and so is every word until the third
rising edge of clk after rst_n rises. That third edge samples the first
word the block accepts. Frame markers are dropped in the same way.

frame_mark is sampled at every rising edge of clk. Each cycle in which it
is 1 is one marker, whatever cr_valid is. A marker of two cycles counts
twice.

irq is a register output. It is 1 while DONE is set.

APB
~~~

The APB port follows APB3 with 16 address bits and 32 data bits. Each
access has a setup cycle (psel = 1, penable = 0) and an access phase that
lasts until pready is 1. A local access completes in the second cycle of its
access phase. A read returns the register as sampled by the rising edge of
pclk that ends the first cycle of its access phase. A command access waits for the clk domain and completes
within 12 pclk cycles of the start of its access phase while both clocks
run. prdata is 0 except in the cycle that completes a read with OKAY. pready
and pslverr are 0 outside the completing cycle.

While the pclk domain is in reset (presetn low and until the second rising
edge of pclk after it rises) pready stays 0 and no access completes: pready
falls as soon as presetn falls, without waiting for a clock edge. An
access already in its setup or access phase when that reset ends completes
normally afterwards, its access phase counted from the end of the reset.

Registers
---------

Addresses are byte addresses. paddr[1:0] must be 0. An access to an address
not in this table, a write to a read-only register, and a write that sets a
reserved bit or a field outside its range complete with PSLVERR and change
nothing. Those checks come before any command is sent.

==========================  ==============  =======  ====================  =========================================
address                     name            access   reset                 fields
==========================  ==============  =======  ====================  =========================================
0x0000                      INFO            RO       NUM_ENGINES           [3:0] engine count
0x0004                      CONTROL         WO       --                    [0] START (write 1), reads as 0
0x0008                      STATUS          RO/W1C   0                     [0] BUSY, [1] DONE, [2] ABORTED,
                                                                           [3] CLK_RESET
0x000C                      WINDOWS         RW, L    1                     [14:0] window count, 1 to 32,767
0x0010                      VICTIM_WORDS    RW, L    0x0040_0040           [6:0] VICTIM_WORD0, [22:16] VICTIM_WORD1,
                                                                           each 16 to 111
0x0014                      MEAN_SHIFT      RW, L    4                     [3:0] mean shift k, 0 to 15
0x0018                      MARKER_COUNT    RO, C    --                    [15:0] live marker count
0x001C                      RECORD          RO, C    0                     [15:0] frame word, [30:16] capture index,
                                                                           [31] record valid, [30:0] read 0 while
                                                                           [31] is 0
0x0020                      RECORD_MARKERS  RO       0                     [15:0] marker count of the last RECORD read,
                                                                           0 if its record was not valid
0x0040 + 4e                 ENGINE_PAIR[e]  RW, L    see below             [2:0] aggressor lane, [6:4] victim lane
0x1000 + 0x400e + 4b        BIN[e][b]       RO, C    undefined             [31:0] bin b of engine e
==========================  ==============  =======  ====================  =========================================

RO is read-only, WO write-only, W1C write one to clear, L locked while
BUSY, and C a command that needs the clk domain. ENGINE_PAIR and BIN exist
for e below NUM_ENGINES, and b runs from 0 to 255. ENGINE_PAIR[e] resets to
aggressor lane (e + 1) mod 8 and victim lane e. An aggressor lane equal to
the victim lane is allowed.

A write to a locked register while STATUS.BUSY reads 1 completes with
PSLVERR and changes nothing. The clk domain uses the configuration only as
sampled at an accepted START, so a write between runs never affects a run
under way.

STATUS.BUSY and STATUS.DONE are the clk domain's own state, seen through
synchronizers. They are correct from the first access that begins after a
command has completed, from the third pclk cycle after irq rises, and after
a pclk reset alone from the first access. STATUS.CLK_RESET is 1 while the clk domain is in reset as
seen from the pclk side: from rst_n falling until the second rising edge of
pclk after rst_n rises.

STATUS writes: bit 1 set sends the DONE clear command. Bit 2 set clears
ABORTED when the access completes, whatever the outcome of a DONE clear in
the same write. Bits 0 and 3 and the reserved bits must be written 0.

CONTROL writes: bit 0 set sends the START command. A write of 0 completes
with OKAY and does nothing.

Commands
--------

Five accesses are commands: a CONTROL write with START, a STATUS write with
the DONE bit, and reads of MARKER_COUNT, RECORD and BIN. The pclk side sends
each to the clk domain through the request and acknowledge handshake, and
the access completes when the answer returns.

==================  ===================================  ===========================================
command             refused with PSLVERR when            effect when accepted
==================  ===================================  ===========================================
START               BUSY or DONE is set                  samples WINDOWS, VICTIM_WORDS, MEAN_SHIFT and
                                                         every ENGINE_PAIR, clears the record-valid
                                                         bit, sets BUSY, waits for a frame marker
DONE clear          BUSY is set                          clears DONE, irq falls
MARKER_COUNT read   never                                returns the live marker count
RECORD read         never                                returns frame word, capture index and valid
                                                         bit, and loads RECORD_MARKERS with the marker
                                                         count of the same record
BIN read            BUSY is set                          returns the bin
==================  ===================================  ===========================================

Every command is also refused when the clk domain is in reset. If
STATUS.CLK_RESET is 1 as sampled by the rising edge of pclk that ends the
first cycle of the access phase, the access completes with PSLVERR in its
second cycle and sends nothing. So a command set up in the first pclk cycle
after rst_n rises is carried out, and one set up in the cycle in which
rst_n rises is refused. If the clk domain enters reset while a command
waits, the access completes with PSLVERR in the cycle that follows the
first rising edge of pclk that samples the fall of rst_n, within three pclk
cycles of it. The command may or may not have acted before the reset, which
clears its effect in any case (bins aside), and a RECORD read cut in this
way may have loaded RECORD_MARKERS. A command whose completing cycle has
begun when rst_n falls completes with its answer.

While the record-valid bit is 0, a RECORD read returns 0 in bits 30 to 0
and loads 0 into RECORD_MARKERS. The bit is 0 from the power-up reset
until the first capture, from an accepted START until that run's first
capture, and after rst_n.

The clk side judges a command against its own state in the cycle in which
it acts, before that cycle's update. A DONE clear that meets the last cycle
of a run is refused, because BUSY is still 1. The record returned by RECORD
is taken in one clk cycle, so it is either the record before a capture
start or the one after, never a mix.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==================================================  ===========================================
case                                                outcome
==================================================  ===========================================
START while a run is active                         PSLVERR, the run goes on unchanged
START while DONE is set                             PSLVERR: firmware clears DONE first
DONE clear while a run is active                    PSLVERR. DONE is already 0, since START is
                                                    refused while DONE is set
BIN read during a run                               PSLVERR, no access to the accumulator
configuration write while BUSY                      PSLVERR, register unchanged
out-of-range or reserved-bit write                  PSLVERR, register unchanged
any command while the clk domain is in reset        PSLVERR, no request sent
clk-domain reset during a waiting command           PSLVERR
pclk-domain reset during a waiting command          the access ends with the bus; the clk side
                                                    may still carry out the command
ABORTED set and cleared in the same pclk cycle      ABORTED is set
two accesses at once                                cannot happen: APB has one outstanding access
==================================================  ===========================================

Resets
------

Both resets are asynchronous, active low, and at least 20 ns long, with both
clocks running.

rst_n alone returns the clk domain to its reset state: no run, BUSY, DONE
and irq at 0, the record-valid bit and the marker count at 0, the
frame-word counter at 65,535, every running mean at 0 and the clk side's
copy of the configuration at the reset values of the registers. The
history and accumulator keep their contents, and the bins of a run cut
short are undefined. The pclk side sets ABORTED at the second rising edge
of pclk after rst_n falls if STATUS.BUSY reads 1 after the first, and at
the third edge if STATUS.BUSY becomes 1 at the second. If rst_n falls while
the pclk domain is still in its own reset, ABORTED may or may not be set.
The pclk side completes a waiting command with PSLVERR and refuses commands
while STATUS.CLK_RESET is 1. The pclk registers keep their values,
so RECORD_MARKERS keeps its count until the next RECORD read. A RECORD read
before the next capture returns 0 and loads 0 into RECORD_MARKERS.

presetn alone returns the pclk registers to their reset values (the
configuration, ABORTED and RECORD_MARKERS) and ends a waiting access
without completing it. The clk domain carries on: a running run keeps the
configuration it sampled, and DONE, irq and the bins are unchanged. A
command that had reached the clk side before the reset may still be
carried out, and a START carried out in this way uses the configuration
written before the reset. pready, pslverr and prdata fall as presetn falls,
and the pclk registers take the reset at the second rising edge of pclk
after it.

Both resets together return the whole block to its reset state.

After either reset the first access may begin in the first pclk cycle after
presetn rises (or rst_n, for the pclk side's view of the clk domain). The
first carrier-recovery word accepted is the one sampled at the third rising
edge of clk after rst_n rises.

Scan
----

In the shift mode (scan_en = 1) each scan_in pin feeds one chain and each
scan_out pin shows its chain's last flop. The scan flops of ASAP7 have only
an inverted output, so a chain may invert its data. The chain lengths,
inversions and order are given in the run record of the layout that
stitched them. scan_en must be 0 in the functional mode.

Six-engine derivative
---------------------

The six-engine derivative peace_lpe6 has the ports, pin sides, timing
budgets and register map of the block. INFO reads 6, and engine 5 gets its
pair register and its bins at the addresses that the map gives for e = 5.
The table lists the engine addresses that differ between the two designs.

================  =========================  ========================  ==============================
address           register                   five-engine block         six-engine derivative
================  =========================  ========================  ==============================
0x0000            INFO                       reads 5                   reads 6
0x0054            ENGINE_PAIR[5]             PSLVERR, nothing changes  resets to aggressor 6, victim 5
0x0058            ENGINE_PAIR[6]             PSLVERR, nothing changes  PSLVERR, nothing changes
0x005C            ENGINE_PAIR[7]             PSLVERR, nothing changes  PSLVERR, nothing changes
0x2400 to 0x27FC  BIN[5][0] to BIN[5][255]   PSLVERR, nothing sent     bin b of engine 5
0x2800 to 0x2BFC  BIN[6][0] to BIN[6][255]   PSLVERR, nothing sent     PSLVERR, nothing sent
0x2C00 to 0x2FFC  BIN[7][0] to BIN[7][255]   PSLVERR, nothing sent     PSLVERR, nothing sent
================  =========================  ========================  ==============================

An access to an engine that the design does not have is an access to an
address not in the map. It completes with PSLVERR in its second access
cycle, changes nothing and sends no command to the clk domain, whether it
is a read or a write and whether a run is active or not. The derivative has
no seventh engine, and the addresses of a seventh (e = 6) and an eighth
(e = 7, the last that the three-bit field of the pair address can name)
behave the same in both designs.

Engine 5 follows the rules of every engine. Its pair register resets to
aggressor lane 6 and victim lane 5, so the six reset pairs are all
different. Any pair may be written, an aggressor equal to the victim and a
pair that another engine also holds included, and a write while BUSY
completes with PSLVERR. A read of BIN[5][b] during a run completes with
PSLVERR and does not touch the accumulator, as for every engine.

A START measures the six pairs of ENGINE_PAIR[0] to ENGINE_PAIR[5] in each
window of 640 clk cycles, and the bins of all six engines are valid once
DONE is set. The 56 ordered lane pairs take 10 windows of six, and firmware
chooses what the four spare engine slots of the last window measure.

1.2 GHz speed grade
-------------------

The 1.2 GHz grade (release 2.0) has the ports, pin sides, pin shapes, pin
order, register map and reset values of release 1.2. Every port except the
scan ports sees the same values in the same clk cycles as in release 1.2
for the same sequence of clk-domain events: the ingress latency of four
clk cycles, the restart of a capture at a gap, the cycle in which irq
rises, and the APB responses, PSLVERR and the values read. INFO reads 5.
Only the clk period changes, to 0.833 ns, and with it the time that the
cycle counts of this document stand for. The scan chains hold the grade's
added flops, so their lengths are those of the grade's own run record.

A capture takes 128 consecutive valid words and the two sweeps take 512
cycles, so the window length in time follows the bus.

==============================  ================  ===============  ==============
bus                             clk               window           window length
==============================  ================  ===============  ==============
release 1.2, 8 GBd              1.0 GHz           640 cycles       640 ns
grade, valid word every cycle   1.2 GHz, 9.6 GBd  640 cycles       533 ns
grade, 8 GBd, five cycles of    1.2 GHz           no capture
six valid                                         completes
==============================  ================  ===============  ==============

On a bus with five valid cycles in six, every gap restarts the capture, so
no window ends and irq does not rise. A top that runs the grade on an
8 GBd link hands over each capture's 128 words in consecutive cycles.

The external delays of the ports stay the requirements' figures in ns, and
the clk-side scan ports keep 0.400 ns in the functional mode, so the top
gives the grade the same port budgets as release 1.2.
