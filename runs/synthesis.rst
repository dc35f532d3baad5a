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
