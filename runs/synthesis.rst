First synthesis
===============

Peace-LPE was first synthesized with ORFS at the slow corner, mapped to LVT,
RVT and SLVT with the arithmetic mapped for delay, at the planned six pair
engines. It gave 57,517 standard cells against the plan's estimate of about
49,000. A trial synthesis at five engines gave 52,247. The requirements
accept five to seven engines once trial synthesis gives the area, so
NUM_ENGINES defaults to five, the count nearest the estimate. The block then
holds 21 macros (16 history banks and 5 accumulators) instead of 22 and
measures five lane pairs per window.

Both of those netlists were synthesized flat, which merged the registers
that every lane and engine keeps on purpose. The netlist that sized the
outline keeps the modules of the lane slices and the pair engines (placement
run record). Keeping them costs 5,210 cells and 617 um2 over the flat
five-engine trial. About half of the added cells are inverters (2,629),
and 545 are flops, the per-lane and per-engine register copies that flat
synthesis had merged.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - netlist
     - six engines, flat
     - five engines, flat
     - five engines, modules kept
   * - standard cells
     - 57,517
     - 52,247
     - 57,457
   * - cells without buffers and tie cells
     - 53,393
     - 48,675
     - 53,635
   * - flops
     - 6,472
     - 6,000
     - 6,545
   * - clock gates
     - 22
     - 21
     - 21
   * - standard-cell area (um2)
     - 7,048.3
     - 6,417.0
     - 7,034.3
   * - macros
     - 22
     - 21
     - 21
   * - macro area (um2)
     - 5,430.7
     - 5,149.8
     - 5,149.8

The counts are taken from the written netlists with every module instance
expanded, and the areas are the cells' LEF footprints. Cells exclude the
macros. Yosys's own totals count the macros too and read 57,539, 52,268 and
57,478.

The kept netlist is 17% above the plan's estimate of cells. The
requirements treat the count as an estimate, and the outline is sized from
this netlist at 53% utilization. The five-engine flat trial was not placed,
so the effect of the engine count alone on placed timing was not measured.

Six-engine derivative
---------------------

The derivative peace_lpe6 was synthesized from the RTL of release 1.1 with
the define LPE_ENGINES=6, by the same ORFS settings and with the lane and
engine modules kept (make synth_6). Release 1.1's own netlist, synthesized
from the same RTL without the define, is its five-engine counterpart. The
synthesis netlists of releases 1.0 and 1.1 were rebuilt after the define
was added and are byte for byte those of run release_three.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist, modules kept
     - six engines
     - five engines (release 1.1)
     - one engine
   * - standard cells
     - 63,302
     - 57,758
     - 5,544
   * - cells without buffers and tie cells
     - 59,193
     - 53,961
     - 5,232
   * - flops
     - 7,074
     - 6,545
     - 529
   * - clock gates
     - 22
     - 21
     - 1
   * - standard-cell area (um2)
     - 7,702.6
     - 7,055.9
     - 646.7
   * - macros
     - 22
     - 21
     - 1
   * - macro area (um2)
     - 5,430.7
     - 5,149.8
     - 280.9

The counts are read from each synthesized database with every module
instance expanded. Yosys's own total for the derivative is 63,324 with the
22 macros. The derivative is 0.5% above its planned 63,000 cells. Each
engine's kept module holds 5,410 cells and 922.1 um2 in Yosys's count,
which includes its accumulator. The outline is sized from this netlist
(placement record of the derivative).

1.2 GHz grade
-------------

The grade is synthesized by the same ORFS settings with the clock period at
833 ps and the grade's constraints (make synth_2_0). Synthesized at 833 ps,
release 1.2's RTL gives a netlist byte for byte that of release 1.1 at
1,000 ps (run trial_release_rtl), since the final ABC run maps the
arithmetic for delay whatever period it is given. The grade's RTL adds
three register copies of the mean shift in each lane, writes the mean's
shifter out level by level, and adds three enable registers around the
lane's clock gates in place of one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - netlist, modules kept, Yosys's count
     - grade
     - release 1.2's RTL at 833 ps
     - difference
   * - standard cells
     - 57,239
     - 57,758
     - -519
   * - flops
     - 6,657
     - 6,545
     - +112
   * - clock gates
     - 21
     - 21
     - 0
   * - buffers
     - 3,628
     - 3,782
     - -154
   * - standard-cell area (um2)
     - 6,924.5
     - 7,055.9
     - -131.4
   * - macros
     - 21
     - 21
     - 0

The grade is 0.4% above the planned 57,000 cells. Its cells take 7,029.2
um2 of LEF footprint, which with the macros fills 53.00% of release 1.2's
frozen core at the floorplan. The 112 flops are 14 a lane: three more
copies of the shift, the capture gate's enable, and the aligner's enable
and victim-phase select in place of its read-valid copy. The first
grouping of the shifters, one built by synthesis for each six-bit slice and
one for the sample, held 59,481 cells and 7,288.5 um2 of footprint, 54.13%
at the floorplan, over the floorplan check's 53% within one point.
