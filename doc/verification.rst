Peace-LPE verification
======================

Test plan
---------

Peace-LPE is verified at the top level by one self-checking testbench,
tb/peace_lpe_tb.sv, written from the specification and the interface
specification. It instantiates the block once with its default parameters
and reaches it only through its ports. The history and accumulator macros are
simulated by the models in tb/models.

The expected results come from the bit-exact reference model in
model/peace_lpe_model.py. The model steps the clk domain one rising edge at a
time (running mean, capture, victim words, sweeps, accumulation, markers,
frame-word counter and capture record) and keeps the register file of the
pclk domain. ``python3 model/make_cases.py`` runs it with fixed seeds and
writes the cases into tests/cases: a pool of 1,024 carrier-recovery words,
and for each run a stimulus stream (cr_valid, frame_mark, the pool word and
both resets, one entry per clk cycle) and a script of APB accesses with their
expected responses and data. The testbench reads them with $readmemh from
tests/cases, or from the folder given by ``+cases=``. The sign-off
configuration of release 1.0 uses that plusarg to run the cases of release
1.0, which are kept under releases/1.0 with the model that wrote them.

Every APB access is checked against the interface specification. A local
access must complete in the second cycle of its access phase, a command
within 12 pclk cycles, and a command refused for CLK_RESET in its second
cycle. pready, pslverr and prdata must be 0 outside the completing cycle,
prdata must be 0 in a write or PSLVERR completion, and pready must stay 0
while the pclk domain is in reset. A RECORD read that finds no valid record
must return exactly 0, and the RECORD_MARKERS read that follows it must
return 0. The cases make such reads before the first capture, after START,
after rst_n alone and after both resets, several of them over a previous
record whose fields and marker count were not 0. irq may rise only after an
accepted START, may fall only under an accepted DONE clear or rst_n, and must
be 0 while rst_n is low. Every reset in the cases lasts the minimum of 20 ns,
and the first access after a reset is set up in the first pclk cycle after
its release, except in the reset_traffic cases that set one up in the cycle
of the release. clk runs at +period_ns and pclk at 5 ns, with its edges 0.3
ns after those of clk.

Where the specification leaves an outcome open, the bench accepts each
allowed outcome and checks what follows from the one that occurred. A
marker that meets the START access may or may not start the capture, so the
model computes both captures and the RECORD snapshot selects the bins to
compare. A reset that meets a command may or may not let it act, so STATUS is
then checked for the values that the observed response and timing allow.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - checks
     - findings
   * - test=workload
     - Two runs with every engine active and cr_valid high, of one and three
       windows, with different engine pairs, victim words and mean shifts.
       All 256 bins of every engine are read and compared. Prints
       window_cycles from the irq rise of each run after its marker,
       pairs_per_window, and workload_from_ns and workload_to_ns around the
       three-window run for the power window.
     - R1
   * - test=registers
     - Reset values, unmapped and misaligned addresses, writes to read-only
       registers, CONTROL and STATUS fields, WINDOWS of 0, 1, 32,767 and
       32,768, victim words 15, 16, 111 and 112, mean shift and engine pair
       fields. Locked writes, START, DONE clear and BIN read while BUSY,
       START while DONE is set, a STATUS write with a reserved bit that
       must not clear DONE, bins after the run.
     - R5, S3
   * - test=windows
     - Runs of one and two windows with victim words 16 and 111 swapped
       between runs, mean shifts 0, 2, 9 and 15, an engine whose aggressor is
       its victim, and a one-window run after a two-window run. Two runs at
       mean shift 15 each start from a mean cleared by rst_n and wait 4,000
       valid words for their marker, so that the fraction bits of the mean
       carry into its integer part during the captures. Their aggressors are
       lanes 0 to 4 and lanes 3 to 7, and all 256 bins of every engine are
       read and compared.
     - R1, R5
   * - test=capture
     - A marker with cr_valid low, back-to-back markers, markers during
       captures and sweeps, a gap in each capture (one at its last word),
       gaps during sweeps and at the start of the next window. RECORD and
       RECORD_MARKERS are read throughout the run and must step through the
       model's records in order. A marker 3 and 14 cycles into the START
       access, a record that reads 0 after START, frame words 0x000, 0x280 and
       0x500 over three windows. A marker in each of 700 idle cycles before
       START and in most cycles of a sweep, so that the two records of a
       two-window run carry marker counts above 511 and above 1,023 in
       RECORD_MARKERS, and MARKER_COUNT follows.
     - R6, S1, S2, S5
   * - test=commands
     - DONE clear, START, BIN read and a locked write during a run are
       refused and the run completes. DONE clear repeated across the end of
       a run is accepted only after irq has risen. A STATUS write of DONE
       and ABORTED while BUSY clears ABORTED alone. Bins kept until the next
       run. BIN reads at random points of the sweeps of a two-window run are
       refused, and all 256 bins of every engine then match the model.
       After an aborted run, MARKER_COUNT and RECORD reads, a DONE clear, a
       START, a refused BIN read and a refused DONE clear leave ABORTED set,
       and a STATUS write of DONE and ABORTED after the next run clears both.
     - R4, S3
   * - test=reset_start
     - rst_n alone in each 1 ns of the START handshake, presetn alone and
       both resets in each 2.5 ns, over 80 ns. Then STATUS, a new START, and
       either a completed run or an aborted one.
     - R3
   * - test=reset_bin
     - The same for the bin-read handshake over 60 ns, followed by a bin read
       as the first access. Each reset alone and both together at eight
       points of a DONE clear with irq high, and the bins kept after rst_n.
     - R3, R4
   * - test=reset_traffic
     - presetn alone twice in a two-window run under RECORD reads, the run
       must finish with the configuration it sampled. presetn alone and
       rst_n alone with irq high. rst_n alone in a capture and in a sweep
       with cr_valid high across its release, then a run that depends on the
       words accepted from the third edge and on the mean shift of 4 before
       START. Both resets together in a run. rst_n against an ABORTED clear
       in each cycle. An access set up in the cycle in which presetn rises.
       A START and a MARKER_COUNT read set up in the pclk cycle in which
       rst_n rises complete with PSLVERR in their second cycle and send
       nothing, since CLK_RESET stays 1 until the second pclk edge after the
       release.
     - R3, R4, S4
   * - test=reset_random
     - Ten resets, each alone or both together, at random points of random
       runs (idle, waiting for a marker, capturing, sweeping, DONE set),
       with APB reads throughout. STATUS, irq, the record, the marker count
       and the configuration are checked against the model, and the bins of
       every run that completes.
     - R3, S4

Four-state simulation
---------------------

The four-state test, tests/four_state/four_state_tb.sv, runs in Icarus with
every data input unknown, every qualifier low and scan_en at 0. It applies
both resets from power-up, then rst_n alone and then presetn alone, each
for the minimum of 20 ns. From the first pclk cycle after each release it
reads every register but BIN, RECORD among them with a RECORD_MARKERS read
before and after it, and the first access after rst_n alone is a RECORD
read too. It fails on any unknown bit of irq, pready, pslverr or prdata at a
clock edge or output change from the first release on, on a read that does
not complete, and on a RECORD read of those sweeps that completes with
PSLVERR.

``make four-state`` runs it on the RTL of design.json with the behavioural
clock-gate model in tests/four_state, and there scan_out, tied low in the
RTL, must be known too. ``make four-state-gates`` runs it on the netlist
given by the make variable final_netlist, with the kit's cell models written
by scripts/gate_cells.py and the register-file models of tb/models. The
netlist has no delays, so each flop model is given 10 ps from clock to
output. Without it a flop behind a deeper branch of the clock tree could
take data launched at the same edge. In a netlist scan_out carries the last
flop of each chain in the functional mode, and most chains end in a data
flop without reset, so scan_out is not checked there.

Both variants fail on release 1.0, whose RECORD reads return unknown bits
30 to 0 and load unknown bits into RECORD_MARKERS after each reset, in the
RTL and in its final netlist (run record_read). The other 42 of the 50
reads return known data in both. The RTL of release 1.1 passes all 50
reads, and so does its final netlist, the ECO'd database of run eco_record.

Results
-------

The figures of release 1.1 come from run record_read, with sign-off's
lock, design, bench, faults, coverage and mutants groups.

=========================  =====================================================
check                      result
=========================  =====================================================
bench                      9 of 9 runs pass, window_cycles 640,
                           pairs_per_window 5, the planted fault caught
coverage                   98.4% of lines, 97.3% of branches
mutants                    29 of 30, 17 of 20 in control logic, with the four
                           survivors of the default draw listed below
four-state, RTL            50 reads after both resets, rst_n alone and presetn
                           alone, none unknown
four-state, netlist        the same 50 reads on the final netlist of run
                           eco_record, none unknown
release 1.0 configuration  9 of 9 runs pass on the RTL and cases of release 1.0
=========================  =====================================================

The grade's figures come from the sign-off run source_2_0 on its final RTL
(lock, design, bench, faults, coverage and mutants) and from the project's
own simulations of it.

=========================  =====================================================
check                      result
=========================  =====================================================
bench                      9 of 9 runs pass at +period_ns=0.833,
                           window_cycles 640, pairs_per_window 5, the planted
                           fault caught
coverage                   98.5% of lines, 97.3% of branches
mutants                    27 of 30, 17 of 20 in control logic in sign-off run
                           signoff_21, with the five survivors below and the
                           victim_word1 payload bit that the payload-copy
                           simulation answers
window length              ``make window-rate``: 640-cycle windows with
                           cr_valid high in every cycle; with it high in five
                           cycles of six no capture completes (759 restarts,
                           at most 5 words in a row), a listed miss of the
                           grade (design review, W1)
mean shifter               ``make mean-shift`` passes, ``make
                           mean-shift-fault`` fails on survivor 22 as it must
=========================  =====================================================

The window-length simulation, tests/window_rate/window_rate_tb.sv, drives
the grade's RTL at 0.833 ns with cr_valid high in every cycle and, in two
more runs, low in every sixth cycle with the first captured word at
positions 2 and 3 of its group of five. It measures each capture and window
from the sequencer's state and holds the five-in-six runs to what a capture
counting valid words would take, 153 or 154 cycles. Those runs fail, since a
capture needs 128 consecutive valid words. ``make window-rate-fault`` shows
the bench failing on a sequencer whose capture counts cycles.

The reset-straddle simulation, tests/reset_straddle/reset_straddle_tb.sv,
covers a reset pin that falls so close to a pclk edge that some flops of the
pclk domain take the reset at that edge and the others one edge later, which
a two-state simulation never shows by itself. It instantiates the block twice
with the same inputs. The pin under test falls 0.1 ns before pclk edge E in
the first copy and 0.1 ns after it in the second, and just after E a chosen
set of bits of the first copy's pclk flops takes the second copy's values
before the first copy runs on and is judged. The flops are listed from the
RTL of the design list at build time by tests/reset_straddle/pclk_flops.py,
and a synchronizer stage that the pin clears before E is never copied. At
each E the test runs once without a copy, once with every differing bit
copied, once for each differing bit copied alone and once for each left out,
and four times with a random set. Only the pclk domain is straddled.

In the first case rst_n falls alone while a MARKER_COUNT read waits, with E
from the access edge to four edges after it. The read must complete with
PSLVERR by E + 2. A run with a copy may also complete it with OKAY and the
marker count at E + 1, as if the pin had fallen after E. Once STATUS.CLK_RESET
reads 0, the next MARKER_COUNT read must complete with OKAY within 12 pclk
cycles and return the markers given since the reset. In the second case
presetn falls alone while a START waits, with E from the access edge to two
edges after it, after WINDOWS, VICTIM_WORDS, MEAN_SHIFT and ENGINE_PAIR[1]
have been written. The access must end without completing. If the clk side
takes the START, the configuration it samples must be the written one, BUSY
must rise, and irq must rise within two windows of the next marker. The first
STATUS read after the reset must show BUSY exactly when the START was taken.
Both cases hold the block to the testbench's APB rules at every pclk edge.

``make reset-straddle`` runs the test on the design list named by
reset_straddle_design, design.json by default, and passes all 56 runs there,
on the grade's list and on the derivative's. ``make reset-straddle-fault``
runs it on release 1.1, whose synchronizers cleared both stages from the pin,
and must see it fail. It fails 56 of 178 runs, among them a command after
rst_n that never completes and a START after presetn that samples a
configuration that was never written.

Mutants
-------

The mutants check of the sign-off command runs every run above against
single-bit changes of the RTL, drawn from the text of each expression. The
recorded runs use the default draw. A second draw (``--seed 2``) was run
once for review, and its survivors are listed here with the default draw's.
The survivors below change no port value under any input sequence that the
specification allows, or change only what it leaves open, so no test written
from the specification can catch them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - lpe_sequencer.sv, the SWEEP match of the counter case for sweep_count
       with state[1] stuck at 1
     - sweep_count also counts while the sequencer waits for a marker. Every
       capture lasts at least 128 cycles and clears sweep_count in each of
       them, so every sweep still starts from 0. The extra counting moves
       only the history read addresses and the aligner offset while the
       bank read enable is low and the aligner register does not load from
       the banks.
   * - lpe_pair_engine.sv and lpe_clock_gate.sv, any term of the engine
       clock-gate enable, or the enable pin of the gate cell, stuck at 1
       (victim_on_bus, stage1_valid and the pin of engine 3 have been drawn)
     - The gate stays open. Every register behind it is loaded in an enabled
       cycle and used at the next edge, and the victim words load only under
       their own select, so the extra edges reload values that nothing reads
       before the next enabled load. The accumulator port and the bin-read
       data are unchanged.
   * - lpe_command.sv, the BUSY term of the BIN command stuck at 0
     - A BIN read during a run is still refused, but it now issues an
       accumulator read. The sweep's own address takes precedence while a
       bin is in stage 3, so the extra read either repeats the read of an
       even bin or reads again the word of the odd bin in stage 3. That word
       was last written a sweep earlier and is written again only after the
       odd bin leaves stage 5, so the data is unchanged. With no bin in
       stage 3 the read changes only the macro output, which the next even
       bin reads again before any bin uses it. The response data of a
       refused read is never returned, and the refusal stays within the 12
       pclk cycles of a command.
   * - lpe_command.sv, command_request_seen_low stuck at 1
     - The flag matters only when the request is still high as the clk
       domain leaves reset. The pclk side lowers the request when it sees the
       clk domain in reset, at the latest three pclk cycles (15 ns) after
       rst_n falls, and from then on raises no new request before
       STATUS.CLK_RESET falls, which is after the clk domain has left
       reset. The low request reaches the clk side two clk edges later,
       before a reset of 20 ns ends, so only a clk-domain reset shorter
       than the minimum reaches the flag.
   * - lpe_lane_aligner.sv, align_valid stuck at 1 (second draw), and on
       the grade's RTL the phase_load_next term of aligner_enable in lane 2
     - The aligner register then loads in every cycle. An engine uses its
       output only as taken at the edge after a load from the banks or of the
       victim phases, and those loads keep their cycles and data, so the
       extra values reach only pipeline stages that are not valid.
   * - lpe_command.sv, the arrival condition of the command, engine and bin
       registers inverted (second draw)
     - The registers then load the payload in every cycle but the one in
       which the request arrives. The pclk side sets the payload a pclk
       cycle before it raises the request and holds it until it has seen the
       acknowledge, and no new access can begin before the clk side is idle
       again, so the registers hold the same values in every cycle in which
       the clk side acts on them.
   * - lpe_command.sv, command_request_seen_low inverted (second draw)
     - The inverted flag toggles while the request is high, so every command
       is accepted one clk cycle later and a command other than an accepted
       BIN read completes in the seventh access cycle instead of the sixth.
       This is within the 12 pclk cycles that the interface allows, and the
       command still acts before its acknowledge.

The grade's draw (``signoff run signoff/peace_lpe_1200mhz.toml --only
mutants``) left five survivors. Four of them, the SWEEP match for
sweep_count, command_request_seen_low stuck at 1, the victim_on_bus term of
engine 2's gate enable and the phase_load_next term of lane 2's aligner
enable, are changes of the table above on the grade's RTL. The fifth is bit
1 of level 3 of lane 7's mean shifter stuck at 0, reported as level[25]
because Yosys flattens ``level`` with level[4] in bits 0 to 23 and the mean,
level[0], in bits 96 to 119. It is reachable. With a MEAN_SHIFT k below 8,
every update in which bit k + 1 of the mean is 1 adds 2^-15 too much, and
the error stays within a few times 2^k units of 2^-16. The reduced powers
change only when the mean lies that close under an integer as a word is
captured, which no bench run brings about. A lane of constant power does.
Its mean settles up to 2^k - 1 units under the integer, where bit k + 1 is
1, and the stuck bit lifts it onto the integer.
``python3 tests/mean_shift/mean_shift.py WORK`` feeds lane 7 a constant
power sum of 800 at MEAN_SHIFT 4 (mean 0x63FFF1), measures it as the
aggressor of engine 0 and compares the 256 bins with the reference model.
The RTL passes, and with ``--patch tests/lockstep/mean_level_bit_stuck.patch``
all 256 bins differ.

Since the pclk side copies the configuration into the payload registers at
the start of each command access, the draws of the grade (``signoff run
signoff/peace_lpe_1200mhz.toml --only mutants,coverage``) and of release
1.2 have also left bit 1 of u_registers.command_payload_victim_word1
inverted at the register's output. That output also feeds the register's hold path, so the bit is wrong
until the first pclk edge after a load and flips at every later edge. While
clk runs, the clk side takes the payload between the first and the second
edge and so samples the written VICTIM_WORD1. The payload-copy simulation,
tests/payload_copy/payload_copy_tb.sv, answers it. Over the APB port it
writes 30 configurations that walk a one and a zero through every field
within its legal range (WINDOWS, both victim words, MEAN_SHIFT and the
aggressor and victim lane of every ENGINE_PAIR) and 6 random ones, reads
each back, sends START and compares the configuration that u_command holds
when the access completes with the written one. In two of every three of
these STARTs clk is held low from before the access until one or two pclk
cycles after the request rises, as the interface allows, and the test fails
unless some STARTs take the payload an odd and some an even number of pclk
edges after its load. The run of one window completes and DONE is cleared.
Every other run is ended by rst_n alone, after which STATUS must read
ABORTED alone and the clk side must hold the reset values. A presetn alone
under a run that waits for its marker must leave BUSY and the sampled
configuration as they were and return the registers to their reset values,
and the next START must hand those reset values to the clk side. ``make
payload-copy`` runs it on the design list check_design, the grade's by
default, at its clk period and passes on design.json, the grade's list and
the derivative's. ``make payload-copy-fault`` applies
tests/payload_copy/victim_word1_bit_inverted.patch, the survivor written as
RTL, to a copy and passes only if the test fails on the VICTIM_WORD1 that
the clk side holds, which it does at the first START with a stop of one pclk
cycle on all three lists.

The unreachable survivors of both draws and the stuck shifter bit are kept
as patches against rtl/ in tests/lockstep, each with its reason on its first
line. ``make lockstep`` applies each to a copy of the files of the design
list lockstep_design, the grade's by default, with a patch of rtl/X applied
to the file that the list reads for X. A patch that names a file the list
lacks, does not apply exactly or leaves its files unchanged fails. Each
patched copy runs beside the unchanged one over all nine runs at the list's
clk period, with both copies driven by the same inputs, and irq, prdata,
pready, pslverr and scan_out are compared at every falling clk edge. On the
grade's RTL no run shows a difference for any patch but the inverted
command_request_seen_low, which is listed as an expected difference because
the interface specification allows it. Its extra clk cycle often fits
within the same pclk cycle at 0.833 ns, so its first difference is either a
completion one pclk cycle late or, under a DONE clear, the fall of irq one
clk cycle late. tests/lockstep/expected_differences lists both, at 5.004 ns
and 0.834 ns, since the bench's clk of +period_ns=0.833 runs at 0.834 ns in
Icarus. The patch passes only while its first difference is one of them and
the testbench still passes the patched copy, which holds in all nine runs,
with the late completion in the capture and reset_traffic runs.
``make lockstep-fault`` shows the comparison failing in all nine runs on a
patch that inverts bit 0 of prdata. Neither target is part of CI. Three
other survivors of the second draw (a reset synchronizer stage left without
reset, a stuck low bit of the lane 5 mean update and an inverted ABORTED
clear condition) were caught once the windows, commands and reset_traffic
runs gained the checks above.
