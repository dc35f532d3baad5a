RTL freeze
==========

The RTL of Peace-LPE is frozen at the five-engine design with the lane and
engine modules kept. The frozen sources are the files under rtl/ as of the
commit that adds this record, whose git tree hash for rtl/ is
6e10dcfabc2e2e55371729ccb253e386fd4fcb31. The bench, the reference model and
the constraints may change after the freeze. A later change to rtl/ needs a
reason from a report, a review finding or a failing test, and the commit that
makes it names that reason.

Outline
-------

The outline was sized once from the synthesized netlist, so that cells and
macros fill 53% of the core, and is frozen with the RTL. The figures are those
of run five_kept, stage 2_1_floorplan, and the clean rebuild five_clean gave
the same floorplan report. The last RTL change before the freeze kept the
pair engine's products as registers, which the sign-off rtl check called for,
and left 57,245 cells and 7,000.4 um2, 52.87% of the same core (run
five_grid).

==========================  ======================
item                        value
==========================  ======================
die width                   218.700 um
die height                  109.350 um
die area                    23,914.8 um2
core width                  214.380 um
core height                 107.190 um
core area                   22,979.4 um2
core margin                 2.160 um east and west, 1.080 um north and south
standard cell area          7,034.3 um2 (57,457 cells)
macro area                  5,149.8 um2 (21 macros)
utilization at floorplan    53.02%
==========================  ======================

The die is exactly 2:1. The core is a whole number of rows high (397), with
four rows of margin above and below it and twice that beside it, as
flow/size_outline.tcl computed it and flow/outline.tcl records it.
