Second draw (whole_seed2)
=========================

The sign-off command samples part of its work: the DRC deck runs on 49 of
the die's 242 windows, and the mutants check draws 30 mutants over all
modules and 20 in control logic. Both draws follow the default seed in every
recorded run. Run whole_seed2 is the whole sign-off of run five_margin once
more with ``--seed 2``, for review only. It was not recorded, and its verdict
was SIGNOFF PASS with 30 checks passed:

::

   signoff run signoff/peace_lpe.toml -j 8 --seed 2 --out ...
   PASS  drc          3 of 3 items passed, 648 s
           note: the deck ran on 49 of the die's 242 windows; --seed draws others
           note: 29242 markers lie in 17 rules that stock blocks break too, and are not judged
   SIGNOFF PASS peace_lpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

DRC windows
-----------

The windows form a grid of 22 columns by 11 rows, about 9.94 um square,
numbered from the south-west corner. Each window below is given as
column/row, read from the clipped GDS that the run wrote for it.

================  =====================================================================
draw              windows
================  =====================================================================
default seed      0/4 1/1 1/6 2/4 2/5 2/10 3/3 3/10 4/4 4/5 4/7 4/10 6/0 6/1 6/2 6/5
(whole_fourth)    6/10 7/0 7/2 7/3 7/10 8/0 8/2 8/3 8/4 9/5 9/6 9/7 9/9 9/10 10/2 10/3
                  11/1 12/4 12/10 13/5 14/2 14/3 14/4 15/0 15/3 15/10 16/1 16/3 16/5
                  16/10 17/5 18/5 21/2
seed 2            0/10 1/2 1/7 1/10 2/1 2/2 2/4 2/5 3/4 3/9 3/10 4/4 4/6 4/8 6/5 6/7
                  7/5 7/6 8/0 9/0 9/4 9/5 9/7 9/10 10/0 10/1 10/3 10/4 10/5 10/10
                  11/0 11/3 11/5 11/10 12/2 12/3 12/4 12/10 13/6 15/3 15/4 15/9 17/5
                  18/5 19/2 19/5 19/9 20/10 21/4
================  =====================================================================

The two draws share 15 windows and together cover 83 of the 242, about a
third of the die, with every row and 21 of the 22 columns. The deck found
no violation in either draw. The markers that it does not judge (30,379 in
16 rules with the default seed, 29,242 in 17 rules with seed 2) lie in rules
that the kit's own cells break in any block, and were not examined one by
one. The other 159 windows have not been checked.

Mutants
-------

========================  ==============  ==============
draw                      all modules     control logic
========================  ==============  ==============
default seed              29 of 30        17 of 20
seed 2, first bench       26 of 30        17 of 20
seed 2, bench as now      29 of 30        17 of 20
========================  ==============  ==============

The first seed-2 draw was run on the bench as it stood before this closure.
Three of its survivors were observable and are caught by the checks that the
windows, commands and reset_traffic runs gained: a reset synchronizer stage
left without reset, a stuck low bit of the lane 5 mean update and an
inverted ABORTED clear condition. The four that survive the bench as it is
now (the engine 3 clock gate's enable pin stuck at 1, the inverted arrival
condition of the command registers, align_valid of lane 2 stuck at 1 and
command_request_seen_low inverted) are explained in the mutants section of
doc/verification.rst. The last of them only delays each command by one clk
cycle, within the latency that the interface allows.
