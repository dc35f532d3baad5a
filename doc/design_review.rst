Peace-LPE design review
=======================

The plan was reviewed against the requirements before design work began,
and again by a second reading of the plan. Each finding below comes with
the case that fails, its severity, the fix now in the specification and the
test or run that covers it. Bench runs are named by their test plusarg (the
verification plan lists them). A run that has not been made yet names the
stage that will make it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In a run of one window, sweep 1 also writes instead of adding, so the
       bins hold only sweep 1's sum, and every run loses the first sweep 0.
     - high
     - Only sweep 0 of window 0 writes. The write flag travels with its bin.
     - bench run windows: one-window and two-window runs with different
       victim words, bins against the model
   * - R2
     - Every cut between engine columns carries the 512 aligned bits and the
       384 victim phase bits had no path, 896 bits against about 484 tracks.
     - high
     - Victim words ride on the lane-select bus during capture. The band is
       18 um and part of the bus runs on M6 over the history macros.
     - global route of run five_margin: no overflow, congestion map in
       runs/peace_lpe_congestion.png
   * - R3
     - A one-way START meets a clk side in reset and is lost, and after a
       pclk reset alone a second START could load defaults under a running
       run.
     - high
     - Four-phase command handshake, PSLVERR while the clk domain is in reset
       or busy, BUSY is the clk side's state, configuration sampled at START,
       sticky ABORTED, resets of at least 20 ns.
     - bench runs reset_start, reset_bin, reset_traffic and reset_random:
       each reset alone in each cycle of the START and bin-read
       handshakes, first access after each reset, both resets together
   * - R4
     - No crossing from pclk to clk clears irq, so the interrupt handler
       re-enters for the whole bin readout.
     - high
     - DONE is write-one-to-clear through the handshake. rst_n clears irq,
       presetn does not.
     - bench runs commands and reset_bin: clear, clear during rst_n,
       presetn alone with irq high
   * - R5
     - VICTIM_WORD0 = 0 wraps bin 0 to symbol 896, VICTIM_WORD = 112 wraps an
       even-bank address, and a window count of 0 runs 32,768 windows.
     - medium
     - VICTIM_WORD0 and VICTIM_WORD1 are 16 to 111 and WINDOWS 1 to 32,767.
       Other writes complete with PSLVERR.
     - bench run registers: writes of 15, 16, 111, 112 and window counts
       of 0, 1 and 32,767
   * - R6
     - Bit-wise synchronizers on the frame-word latch return values that were
       never latched, and a single latch gives no capture number.
     - medium
     - The record reaches the pclk side only as a command response, taken in
       one clk cycle (qualified crossing).
     - bench runs capture and reset_traffic: RECORD reads during a run;
       crossings check of sign-off run whole_fourth passed
   * - R7
     - A 30 ps macro clock offset on top of 60 ps of flop skew gives 90 ps,
       over the 80 ps limit, and pushes the insertion of the delayed flops
       to about 360 ps.
     - medium
     - No offset. Macro inputs get one or two hold buffers each.
     - run five_margin with the project's checks: 63.8 ps of skew, 315.6 ps
       of insertion, hold buffers 9.02% of cell area; sign-off run
       whole_fourth met hold at every corner (+0.012 ns at FF)
   * - R8
     - The plan put the macro pins on a short edge. They lie on the west long
       edge on M4, and 2 um halos push the history band past 30 um.
     - low
     - Pin edge corrected, history band 32 um, lane channels about 9.8 um.
     - floorplan check script on the placed database

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first capture always latches frame word 0 and capture index 0, so
       a START near a marker leaves firmware unable to tell which frame was
       captured.
     - medium
     - The clk domain counts markers. The record holds marker count, frame
       word, capture index and a valid bit, read as one snapshot.
     - bench run capture
   * - S2
     - A one-cycle gap in cr_valid during a capture stores two words 15 word
       times apart that were 16 apart on the fiber, so products land eight
       bins off.
     - high
     - A gap during a capture restarts it at word 0 with the next valid word
       and latches the record again.
     - bench run capture, bins against the model
   * - S3
     - START accepted while DONE is set, then one DONE clear erases the
       completions of two runs, and firmware waits forever.
     - high
     - START is refused while DONE is set, and a DONE clear is refused while
       a run is active.
     - bench run commands
   * - S4
     - After a reset of one domain the toggle-based record crossing shows a
       false capture or a stale record, depending on the parity of the
       capture count.
     - medium
     - The record crosses only as a command response, and its valid bit is
       cleared by rst_n and by START and set only by a capture.
     - bench run reset_traffic, each reset alone
   * - S5
     - A frame marker in a cycle with cr_valid low has no defined effect.
     - low
     - A marker acts whatever cr_valid is, the frame-word counter advances
       every cycle, and a waiting capture starts at the next valid word.
     - bench run capture

Six-engine derivative
---------------------

The plan of the six-engine derivative was reviewed against the
requirements before its layout began. D1 to D4 are faults found in the
plan itself. D5 to D16 come from an independent reading of the
requirements and of the derivative's sections of this specification and
the interface specification alone, which worked concrete cases through
them. A run that has not been made yet names the stage that will make it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Lane 7's aligner at about x = 208 um feeds engine 0 at about 23 um,
       about 205 um of wire with six loads against 195 um at five engines.
       The plan allowed no RTL change, so a miss found at placement had no
       fix.
     - low
     - Closed by placement and buffering. A register stage only with a
       reason from the derivative's placed timing, only above five engines,
       with the model and the sweep latency changed to match.
     - scripts/lane_select_paths.tcl on run six_first's placement (all 48
       lane and engine pairs meet, worst 405 ps), sign-off run signoff_6
   * - D2
     - NUM_ENGINES defaulting to six would give the released block six
       engines and 22 macros, and its netlists would change.
     - low
     - Default 5. The define LPE_ENGINES=6 is set only by the derivative's
       design list and synthesis.
     - release 1.2's synthesis netlists of releases 1.0 and 1.1 rebuilt byte
       for byte, and release 1.2's final outputs in the release run
   * - D3
     - A lane column of 26.5 um at a 27.8 um pitch leaves seven gaps of
       about 1.3 um by 28 um where a placed cell routes only vertically.
     - low
     - Lane columns stand back to back, the odd bank of one lane against
       the even bank of the next, and the channel inside each lane takes
       the spare width (11.09 um). A gap narrower than a channel must lie
       under the facing halos.
     - floorplan check history-gaps on the derivative's placed database
       (7 gaps, widest 0.056 um), seen to fail on a bank moved 5 um
       (make check-floorplan-fault)
   * - D4
     - Both designs hand off a cell named peace_lpe, at 218.7 x 109.35 um
       and at 226.8 x 113.4 um. A library holding both takes whichever
       loads last.
     - low
     - The derivative's views are renamed peace_lpe6 at hand-off, with a
       check that they differ from the signed-off views in the name alone.
     - make views-6 (rename check on 11 views), make views-6-fault,
       integration notes
   * - D5
     - The reading took the requirements to ask for one design at full
       size and found two designs with five engines as the default.
     - note
     - No change. The requirements accept five to seven engines, the
       five-engine block is the released design, and the derivative is a
       second design at the planned six.
     - none needed
   * - D6
     - The derivative's core is 4.05 um (15 rows) taller, and the section
       kept the five-engine band heights without saying where the rows go.
     - medium
     - Band origins are given from the core's south edge. The accumulators
       and the history banks keep theirs, and the ingress band at the
       north takes the 15 rows.
     - the derivative's macro placement report and floorplan check
   * - D7
     - If only synthesis set the engine count, the RTL bench would simulate
       five engines, INFO would read 5 and ENGINE_PAIR[5] would answer
       PSLVERR.
     - medium
     - The design list gives LPE_ENGINES=6 to every simulation and proof of
       the RTL and its netlists, and synthesis gives the same value.
     - bench run workload of the derivative: six pairs a window, 640
       cycles, and bench run registers: INFO reads 6
   * - D8
     - A conditional register stage left the sweep latency open, since 640
       cycles leave no slack.
     - medium
     - No register stage. The latency is the five-engine block's, and the
       section says it would change with a stage.
     - bench runs of the derivative, window length 640
   * - D9
     - Both hand-offs carry one cell name at two sizes.
     - medium
     - As D4.
     - as D4
   * - D10
     - Clocking a register file 20 ps early costs 20 ps of hold on the
       paths from its read data into the engine's flops, and the section
       did not say how the advance counts against skew.
     - medium
     - The data class of the hold repair covers those paths at FF, and the
       clock check counts macro pins and flops together against 80 ps.
     - hold +0.014 ns at FF in signoff_6, clock-tree check 75.0 ps on run
       six_third
   * - D11
     - 412 rows give 53.07%, not 53%.
     - low
     - Whole rows. The floorplan check accepts 53% within one point.
     - floorplan check utilization on the derivative
   * - D12
     - The first reserved M7 track, the ingress pin layer and its pitch were
       not given.
     - low
     - Track index 0, 3, 6 from the die's west edge, M5 pins at 0.24 um.
     - floorplan check reserved-m7 and pin-sides, reserved-track view check
   * - D13
     - cr_valid had no place and lane order had no direction.
     - low
     - cr_valid between lanes 3 and 4, lane 0 at the west end.
     - floorplan check pin-sides
   * - D14
     - Skew and insertion are limited only at the slow corner.
     - low
     - No change. The limits are the block's, judged at the slow corner,
       and hold is closed at FF.
     - sign-off clocks and the clock-tree check
   * - D15
     - Engine 5's BIN read during a run, a pair write with equal lanes or a
       repeated pair, the reset pairs and the last window's spare slots
       were not stated.
     - low
     - The interface section states each: PSLVERR during a run, any pair
       accepted, reset pairs all different, spare slots chosen by firmware.
     - bench runs registers and commands of the derivative
   * - D16
     - 63,302 cells against the requirements' estimate of about 49,000.
     - note
     - The planned size of the derivative is 63,000 cells, in its limits.
     - size check of the derivative's sign-off

1.2 GHz speed grade
-------------------

The grade's sections of the specification and the interface specification
were read against the requirements by one reader who had no part in the
RTL work, before that work, across ordinary operation at 1.2 GHz, limits
and mode changes, and budgets. The reader recomputed every budget of the
section and found them consistent. G1 to G10 are that reading's findings,
W1 a finding of the grade's own window-length simulation, and S1 to S3 the
findings of the plan's own review, which the plan fixed before the work.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A restructured running-mean loop in the shared sources would change
       release 1.2's and the derivative's netlists, and kept out of them it
       leaves the 30 ps miss. The shared design list had no place for the
       0.833 ns constraints.
     - serious
     - The restructured RTL is the block's RTL in rtl/. The released
       designs synthesise from their own files, kept under releases/1.2
       and releases/1.0, in folders that hold them under their releases'
       paths. The grade has its own design list, configuration and
       constraints.
     - released synthesis netlists and final DEFs byte for byte in the
       release run, the grade's sign-off
   * - S2
     - At 0.833 ns the 8 GBd link fills five cycles of six, and the plan
       did not say which rate the grade serves.
     - serious
     - Superseded by W1: 640 cycles (533 ns) with a valid word every
       cycle. Throughput is stated for that workload.
     - bench run workload (640 cycles, 5 pairs), window-length simulation
   * - S3
     - A sweep stage would delay irq and DONE by one cycle.
     - low
     - No stage is added anywhere.
     - locked bench unchanged and passing on the RTL and both netlists
   * - W1
     - The plan counted a window at five valid cycles in six as
       128 x 1.2 + 512 = 665.6 cycles, as if a capture counted valid
       words. A capture needs 128 consecutive valid words and restarts at a
       gap (Capture), so with cr_valid low in one cycle of six the capture
       restarts after at most five words, no window completes and irq
       never rises.
     - serious
     - Not fixed in the RTL: counting valid words would change what the
       ports see on a gap, and the locked bench's capture run checks the
       restart. The specification states that the grade serves a bus that
       hands over each capture's 128 words in consecutive cycles.
     - make window-rate, which fails on the five-in-six runs as a listed
       miss
   * - G1
     - The one-hot select and the early sample terms equal release 1.2's
       only if the lane's copies of k lag a clk-domain register by exactly
       one cycle and share its reset. A copy loaded on the START edge
       itself would step the mean by 4.7% (k from 4 to 6).
     - serious
     - The section states that k is the command unit's clk-domain
       register, loaded at an accepted START and set by the clk reset, and
       that every lane copy loads from it in every cycle.
     - bench runs workload, capture and reset_traffic, histories and bins
       against the model
   * - G2
     - An enable registered from a D pin that a load enable holds would
       drop word 127 when a gap precedes it.
     - serious
     - capture_write and victim_load load in every cycle with no enable, so
       their next values are their input logic, and the section says so.
     - bench runs capture and windows, histories and bins against the
       model
   * - G3
     - The grade kept the 1.0 GHz register-file power, while a sweep reads
       every bank in every cycle at 1.2 GHz.
     - serious
     - 1.44 and 2.16 mW, 33.84 mW in all, in the grade's locked limits.
     - sign-off ir and power on the grade
   * - G4
     - The section called a cycle with cr_valid low a spare cycle without
       saying what the capture does in it.
     - low
     - As W1: it is a gap, as at 1.0 GHz.
     - as W1
   * - G5
     - 665.6 cycles is a mean over phases, and a strict pattern gives 665
       or 666.
     - low
     - As W1: no window completes at five in six.
     - as W1
   * - G6
     - The scan-port rows gave the external delay as the budget inside,
       and the clk scan ports changed from 0.400 to 0.333 ns.
     - low
     - The clk scan ports keep 0.400 ns, and the table gives the time
       inside the block.
     - sign-off sdc and constrained on the grade
   * - G7
     - The 20 ps advance of a register file's clock was said to cost its
       read-data paths, while it costs the paths into it.
     - low
     - Corrected in the section.
     - sign-off slack on the grade
   * - G8
     - The added flops join the scan chains, so their lengths change.
     - low
     - The section excludes the scan ports from the cycle-exact claim.
     - scan shift check on the grade's netlist
   * - G9
     - Seen from pclk a run ends sooner, so a poll at a fixed pclk count
       may differ.
     - low
     - The section states equality per sequence of clk-domain events.
     - none needed
   * - G10
     - The new paths had no stated delay.
     - low
     - Their placed slack is given in the grade's run record.
     - grade's placed trial
