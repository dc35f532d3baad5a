Peace-LPE integration notes
===========================

Peace-LPE is delivered as one hard block for the receive side of the DSP
top, placed behind carrier recovery. This note lists what the top must
provide and what it may rely on. Ports, registers and behaviour are in the
interface specification.

Placement at the top
--------------------

The block is a 2:1 rectangle whose outline is fixed at RTL freeze. Its
north long edge abuts carrier recovery and carries the 897 pins of the
carrier-recovery bus in carrier recovery's lane order, lane 0 at the west
end. All other pins lie on the south edge: the APB port with pclk beside
it, clk at the middle of the edge, frame_mark, irq, the resets and the scan
ports.

=======================  =============================================
item                     value
=======================  =============================================
signal layers            M1 to M7
reserved tracks          every third M7 track from the die's west edge
                         (track index 0, 3, 6 and so on), full height
power layers             M8 (horizontal) and M9 (vertical)
power pins               VDD and VSS straps on M8 and M9
macros inside            16 fakeregfile_64x64, 5 fakeregfile_128x64
=======================  =============================================

The reserved M7 tracks carry no shape of the block, power included, and
the abstract shows them free, so the top can route its lane buses to the FEC
over the block. The block's own M7 straps and signals use the other tracks.

Clocks and resets
-----------------

clk (1.0 GHz) and pclk (200 MHz) are asynchronous, and the block resolves
every crossing between them inside. The top must not relate the two clocks.
rst_n and presetn are asynchronous active-low resets of at least 20 ns, with
both clocks running. Each may be asserted alone. The clock tree of clk is
built inside the block, and the block's timing models give the insertion
delay at its registers and macros.

The port budgets assume the neighbours' own figures: carrier recovery
launches its bus within 400 ps of the clock edge, the timing unit's frame
marker arrives within 550 ps, irq may use 500 ps outside the block, and APB
uses 2.5 ns on each side. Every input is expected to be driven as by
BUFx2_ASAP7_75t_R and every output sees about 10 fF.

Power
-----

The static drop limit is 3% of the supply on each rail, shared between the
block and the top, since their drops add. The block's share is reported in
its run records together with the feed points that were assumed.

Test
----

The shift mode runs both clocks at 10 ns with scan_en at 1. scan_in and
scan_out are 16 chains, counted and ordered in the run record of the layout
that stitched them.

Hand-off views
--------------

The GDS comes from the layout flow (``make final``), and ``make views``
writes the other views into build/views from the final database. Each view
has a check that the target runs, and ``make views-fault`` shows each check
failing on a bad input.

============================  ================================================
file                          content
============================  ================================================
peace_lpe.lef                 abstract with the block's shapes as drawn on
                              M7, so that the reserved M7 tracks stay free
peace_lpe_slow.lib            timing model at SS, written in a session that
                              loads only the SS libraries
peace_lpe_fast.lib            timing model at FF, written alike
peace_lpe.spef                extracted parasitics (one rule set serves both
                              corners on ASAP7)
peace_lpe.v                   netlist without fill and tap cells
constraints/                  the SDC files of both modes, as committed
peace_lpe_clock_arrival.txt   clock arrival at each macro clock pin against
                              the flops that exchange data with it
============================  ================================================

The timing models are written without the input driving cell and carry no
on-chip variation derate, neither the 5% on cells and nets nor the 10% on the
register files, so the top applies its own. The constraints source the
sign-off command's helper for the mean clock arrival (``at_mean_arrival``),
so a top that reads them needs that helper or its own equivalent. The
abstract's obstructions also list the implant layers of the cells, which a
router ignores.
