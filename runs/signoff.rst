Whole sign-off of the routed block
==================================

``make signoff`` rebuilds the layout from the committed sources and runs
``signoff run signoff/peace_lpe.toml`` on it, in the func and shift modes at
SS, TT and FF. The register files have a typical view only, so every figure
that touches a macro (timing, power, static drop) is an estimate, and their
layout is taken as their LEF pins in DRC and LVS.

First run (whole_first)
-----------------------

The first whole run judged the layout of run five_clean, a clean rebuild of
the five-engine design with the hold ECO stage. It took about ten minutes
with ``-j 8``. Every check passed but two. The others failed only because
``signoff/pending`` still listed them as not run, which the command reports
as a row with nothing under it.

======================  =============================================
check                   result
======================  =============================================
rtl                     155 of 6,719 registers differ from the RTL,
                        85 bin_sum registers unmatched
ir                      VDD 3.77% (26.4 mV), VSS 4.14% (29.0 mV),
                        limit 3%, both at lane[7].u_history/bank_odd
slack                   setup +0.159 ns, hold +0.011 ns (FF)
power                   153.3 mW, of which 143.9 mW in the macros
drc                     0 violations in 49 of 242 windows
everything else         passed
======================  =============================================

The rtl miss came from synthesis, which had turned the unpacked product
array of the pair engine into a memory, widened and renamed its words and
merged bin_sum into its read register. The netlist behaved the same (gatesim
and equiv passed), but its registers no longer matched their RTL names. The
array is now packed.

The drop sat at the history register files. Each macro fed its current
through one or two core M5 straps, and from M6 upward through the narrow M7
straps, whose vias to M6 and M8 carried over 1.3 mA each. The M7 straps now
repeat every seven track groups instead of 28, the M9 straps every 10.8 um
instead of 21.6, and each macro has M5 straps of its own at 1.8 um. Rebuilt
on the routed database of five_clean, that grid gave 1.37% on VDD and 1.48%
on VSS in OpenROAD's own analysis with the same instance power, where the
old grid gave 3.39% and 3.70%.
