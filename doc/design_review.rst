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
