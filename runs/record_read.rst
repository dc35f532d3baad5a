RECORD reads defined data (record_read)
=======================================

Release 1.0 keeps the frame word, the capture index and the marker count of
the capture record in registers without a reset, and its interface
specification gives bits 30 to 0 of RECORD no meaning while the
record-valid bit is 0. The command logic returns those registers as they
are. In a four-state simulation they are unknown from power-up until the
first capture, and after rst_n alone when nothing has been captured since
power-up. A RECORD read then completes with unknown bits in prdata and loads
unknown bits into RECORD_MARKERS, which every later RECORD_MARKERS read
returns. After an accepted START or rst_n that follows a capture, the same
read returns the stale fields of the previous record.

Release 1.1 requires every completed APB read other than BIN to return no
unknown bit, from the first access after each reset, in the RTL and in the
gate-level simulation of the final netlist. The frozen RTL of release 1.0
cannot meet this, since the unknown bits sit in registers that only a
capture loads. That is the reason for changing it. The change is confined
to lpe_command.sv: the answer to a RECORD command carries the fields and
the marker count gated by the record-valid bit, so an invalid record reads
as 0 and loads 0 into RECORD_MARKERS. The record registers keep no reset.
Release 1.0's copy of the file is kept under releases/1.0.

Test
----

The four-state test was extended to state the requirement. It no longer
excuses the record fields. After both resets, after rst_n alone (presetn
held high) and after presetn alone, each for 20 ns, it reads every register
but BIN from the first pclk cycle after the release, and fails on any
unknown bit of irq, pready, pslverr or prdata and on a RECORD read that does
not complete with OKAY. A new target runs the same test on a netlist with
the kit's cell models and scan_en at 0.

On release 1.0's RTL, in a copy of the repository whose rtl/lpe_command.sv
was replaced by release 1.0's file:

::

   $ make four-state
   238000 ps: both resets: read RECORD: prdata Xxxxxxxx pslverr 0 after 6 cycles
   258000 ps: both resets: read RECORD_MARKERS: prdata 0000xxxx pslverr 0 after 2 cycles
   678000 ps: rst_n alone: read RECORD: prdata Xxxxxxxx pslverr 0 after 6 cycles
   698000 ps: rst_n alone: read RECORD_MARKERS: prdata 0000xxxx pslverr 0 after 2 cycles
   FATAL: tests/four_state/four_state_tb.sv:216: FOUR-STATE FAIL: an unknown output seen 64 times and 0 RECORD reads refused, after both resets, rst_n alone and presetn alone

On release 1.0's final netlist (run five_margin):

::

   $ make four-state-gates final_netlist=build/flow/6_final.v
   238000 ps: both resets: read RECORD: prdata Xxxxxxxx pslverr 0 after 6 cycles
   258000 ps: both resets: read RECORD_MARKERS: prdata 0000xxxx pslverr 0 after 2 cycles
   678000 ps: rst_n alone: read RECORD: prdata Xxxxxxxx pslverr 0 after 6 cycles
   698000 ps: rst_n alone: read RECORD_MARKERS: prdata 0000xxxx pslverr 0 after 2 cycles
   FATAL: tests/four_state/four_state_tb.sv:216: FOUR-STATE FAIL: an unknown output seen 72 times and 0 RECORD reads refused, after both resets, rst_n alone and presetn alone

In both, the other 42 reads of the 50 returned known data, in the netlist
too. The netlist also shows unknown bits on scan_out, which in the
functional mode carries the last flop of each chain. Most chains end in a
data flop without reset (chain 1 ends in a product register of engine 0,
chain 3 in a bin sum of engine 1), so the gate-level variant does not check
scan_out. The RTL ties it low, and the RTL variant still checks it.

On the RTL of release 1.1:

::

   $ make four-state
   FOUR-STATE PASS: irq, pready, pslverr, prdata and scan_out known from 20.0 ns to 1437.8 ns, 50 reads after both resets, rst_n alone and presetn alone, 4 of them RECORD reads with OKAY

Bench
-----

The reference model now returns 0 and a marker count of 0 for an invalid
record, and the cases check RECORD under the full mask where they used to
check bit 31 alone. A RECORD_MARKERS read follows each RECORD read that
finds no valid record: before the first capture, after START, after rst_n
alone and after both resets. The bench of release 1.1 with these cases
fails on release 1.0's RTL in four of its nine runs:

::

   fail run/test=capture: BENCH FAIL: capture: op 320, section 5, 11269.800 ns:  read 0020 returned 00000009, expected 00000000 under mask ffffffff
   fail run/test=commands: BENCH FAIL: commands: op 182, section 4, 7144.800 ns:  read 0020 returned 00000002, expected 00000000 under mask ffffffff
   fail run/test=reset_traffic: BENCH FAIL: reset_traffic: op 156, section 4, 7524.800 ns:  read 0020 returned 00000002, expected 00000000 under mask ffffffff
   fail run/test=reset_random: BENCH FAIL: reset_random: op 24, section 2, 2714.800 ns:  read 0020 returned 00000001, expected 00000000 under mask ffffffff

A copy of release 1.1's RTL that gates the marker count but not the fields
fails in three runs, on RECORD itself:

::

   fail run/test=capture: BENCH FAIL: capture: op 387, section 6, 16554.800 ns:  read 001c returned 00020500, expected 00000000 under mask ffffffff
   fail run/test=commands: BENCH FAIL: commands: op 1678, section 7, 67624.800 ns:  read 001c returned 00010280, expected 00000000 under mask ffffffff
   fail run/test=reset_random: BENCH FAIL: reset_random: op 51, section 3, 5489.800 ns:  read 001c returned 00000050, expected 00000000 under mask ffffffff

Release 1.0 keeps its own cases, the model and generator that wrote them,
and a design description that names them and its own lpe_command.sv, all
under releases/1.0. The bench reads the cases from the folder given by
``+cases=``, tests/cases by default.

Results
-------

=============================  ====================  ====================
check                          release 1.0           release 1.1
=============================  ====================  ====================
four-state, RTL                FAIL, RECORD and      PASS, 50 reads
                               RECORD_MARKERS
four-state, final netlist      FAIL, RECORD and      not run, no netlist
                               RECORD_MARKERS        yet
bench, own cases               9 of 9 runs pass      9 of 9 runs pass
bench, release 1.1 cases       4 of 9 runs fail      9 of 9 runs pass
coverage, lines and branches   98.4%, 97.3%          98.4%, 97.3%
mutants, all and control       29 of 30, 17 of 20    29 of 30, 17 of 20
=============================  ====================  ====================

Release 1.0's bench figures come from its own sign-off configuration run
with ``--only lock,design,bench``, where lock, design and bench pass, and
its coverage and mutant figures from run whole_fourth. Release 1.1's come from
``signoff run signoff/peace_lpe.toml --only lock,design,bench,faults``
(lock, design, bench and the planted fault pass) and ``--only
mutants,coverage -j 6``. The four mutants that survive are the ones of the
default draw listed in the verification document, and no mutant was drawn
inside the gated answer. The coverage of release 1.1 rests on the same
lines and branches as release 1.0, since the change adds no branch.

Not checked: the four-state test on release 1.1's netlist, which does not
exist yet, and on either synthesized netlist. The gate-level runs rest on
the kit's cell models with 10 ps from clock to output on every flop and no
other delay.
