Release 1.0 (release_one)
=========================

Release 1.0 of Peace-LPE is commit 189a624. Its record was made from a clean
checkout of that commit with build/ empty, and the commands below ran in
order in that checkout on 8 cores.

::

   make signoff signoff_flags=--release
   make views
   make own-checks

``make signoff`` rebuilt every stage from synthesis through the hold ECO,
fill, the final database and the GDS, built and checked the hand-off views,
and then ran ``signoff run signoff/peace_lpe.toml -j 8 --release``. The
release bars leave nothing open, and the run ended:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 31 passed; not applicable: frozen, antenna, levels

The rebuilt layout is run five_margin again. Its stage reports from the
clock tree to the final database are identical to five_margin's, and every
figure of the run equals that of the recorded run whole_fourth: setup
+0.158 ns at SS, hold +0.012 ns at FF in both modes, 324,077 um of wire, 0
DRC violations in the 49 windows of the default draw, 153.2 mW, and a
static drop of 1.42%. The committed views under views/ equal the rebuilt
ones: the abstract, the four constraints files and the clock-arrival report
byte for byte, and the two timing models entry for entry.

``make views`` then ran the standalone constraints check once more against
this sign-off run, and every port and endpoint agreed within 0.01 ps.
``make own-checks`` passed every project check on the rebuilt database:

=====================  ==============================================
check                  result
=====================  ==============================================
clock tree             skew 63.8 ps, insertion 315.6 ps at SS
hold buffers           9.02% of cell area (7,569 cells, 758.1 um2)
SLVT share             22.62% of 64,353 logic cells
reserved M7 tracks     0 of 10,078 M7 shapes on the 1,139 tracks
clock-arrival report   42 macro clock pins at SS and FF
four-state reset       no control output unknown after both resets
scan shift             16 of 16 chains, 6,531 scan flops
=====================  ==============================================

The floorplan check (utilization, outline, macros, keep-outs, pin sides,
layers, reserved tracks, scan) runs in CI on the globally placed database,
and passed in the CI run at commit 44a0379, which adds only records to the
release commit. The checks' failing
demonstrations (``make check-scripts-fault`` and ``make views-fault``) were
run on the identical layout of five_margin in the working checkout, and
each check failed on its bad input as it must.

A defect of the ECO stage's route command was found after the release and
is fixed on the main line (hold_margin.rst). It did not act in this run,
since the ECO stage found no endpoint inside its margin, added no buffer
and ran no route.

The same command on another machine of this kind, from a clean checkout of
commit cdffa94 (layout identical to 189a624), reproduced every figure above
and ended with one failure:

::

   FAIL  rebuilt      7 of 8 items passed, 1 s
           fail views/peace_lpe_clock_arrival.txt: differs from build/views/peace_lpe_clock_arrival.txt
   SIGNOFF FAIL peace_lpe (not signed off): 29 passed; failed: rebuilt

The two reports differed in the derates line alone, where the two register
files stood in the other order. The report generator took that order from
write_sdc, which prints the library-cell derates in no fixed order, so a
clean checkout of 189a624 passes only where the tool happens to print them
as the committed copy has them. The generator now sorts them, after the
derates on all cells and nets. The other view generators were read for the
same hazard. The standalone SDC lists its register files by a fixed list and
its ports sorted by name, its reference registers are chosen by signoff's
own arrival procedure, which breaks ties by name, and the abstract and
timing models are written by one tool call each from the database. None
takes an order from a collection that the tools return unordered.

Release 1.1 (release_two)
=========================

Release 1.1 changes the RECORD read by an ECO on release 1.0's layout
(runs/record_read.rst, runs/eco_route.rst). Its record was made in a clean
clone with build/ empty, on 8 cores, in two steps, since the ECO stages were
committed while release 1.0's layout was being rebuilt.

``make final`` at commit a3eb375 rebuilt release 1.0's layout from
release 1.0's RTL, kept under releases/1.0. Its final database, DEF,
netlist and timing report are byte for byte those of run five_margin (324,076
um of wire, +0.158 ns of setup at SS, +0.012 ns of hold at FF), so the base
of release 1.1 equals release 1.0 as signed off in release_one. The clone
was then brought to commit 5902e21, whose stage inputs of release 1.0's
layout are the same apart from the ECO stage 5_3_eco, which reran, added no
buffer and left its database unchanged. ``make signoff
signoff_flags="--release --record"`` then ran the ECO stages, the
resynthesis of rtl/, the final stage, the GDS and the views, and stopped at
the sign-off command, which takes the two flags only in separate runs:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The ECO's final DEF and every committed view of the clone equal those of
run eco_record byte for byte. The figures were recorded by run eco_signoff
on eco_record (``signoff run signoff/peace_lpe.toml -j 8 --record``,
SIGNOFF PASS, 31 passed) and committed. The clone, brought to the commit
with that record, then ran the release bars on its own build with
``signoff run signoff/peace_lpe.toml -j 8 --release``, the last step of
``make signoff``, since its views were already built:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 241 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 32 passed; not applicable: antenna, levels

Nothing is open. Every figure equals run eco_signoff's: setup +0.158 ns at
SS, hold +0.012 ns at FF in both modes, 324,162 um of wire, 65,757 placed
cells, 153.2 mW and a static drop of 1.42%, with the frozen figures 51
cells added, none removed, resized or moved, and 165 nets rerouted. The
equivalence proof with the resynthesised RTL of rtl/ passed, and the rtl
check passed with 41 of 23,210 compare points on random cycles.

Release 1.0 in the same clone
-----------------------------

``make signoff release=1.0`` built release 1.0's views under
build/views_1_0 and signed off release 1.0's layout with
signoff/peace_lpe_1_0.toml:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of release_one (setup +0.158 ns, hold +0.012 ns,
324,077 um of wire, 57,245 cells at synthesis and 65,706 placed). The
committed views under releases/1.0/views were first written with the paths
of build/views, and the rebuilt ones name build/views_1_0 in the header of
the constraints and the clock-arrival report. They were rewritten from the
clone's build before this run, and nothing else in them changed.

Views and own checks of release 1.1
-----------------------------------

``make views`` then checked every view of release 1.1 in the clone against
the release run, and every port and endpoint agreed within 0.005 ps.
``make own-checks`` passed every project check on the clone's ECO'd
database:

=====================  ==============================================
check                  result
=====================  ==============================================
clock tree             skew 63.8 ps, insertion 315.6 ps at SS
hold buffers           9.02% of cell area (7,569 cells, 758.1 um2)
SLVT share             22.60% of 64,404 logic cells
reserved M7 tracks     0 of 10,078 M7 shapes on the 1,139 tracks
clock-arrival report   42 macro clock pins at SS and FF
four-state, RTL        50 reads after each reset, none unknown
four-state, netlist    the same 50 reads on the final netlist
scan shift             16 of 16 chains, 6,531 scan flops
=====================  ==============================================

The checks' failing demonstrations ran on release 1.1's build in the
working checkout, identical to the clone's: ``make views-fault`` and ``make
check-scripts-fault`` made each view check and each own check fail on its
bad input, as they must. ``.ci/run`` with an empty HOME passed on a fresh
clone of the landing commit.

Releases 1.0 and 1.1 rebuilt beside release 1.2 (release_three_base)
====================================================================

Release 1.2 changed scripts that releases 1.0 and 1.1 also run: the stage
scripts take their folder from FLOW_DIR and STAGE_INPUT where release 1.2
sets them, the clock-tree and global-route stages have hooks that only
release 1.2's settings open, and both ECO routes put the clock rule back.
So both earlier releases were rebuilt from a clean clone of commit 387d206
with build/ empty, on the same machine while release 1.2's layout was
being built beside it, in this order:

::

   make signoff release=1.0     90 min 36 s
   make signoff release=1.1     46 min 21 s

Release 1.0's layout came out identical to five_margin's: the final DEF, the
final netlist and all 29 stage reports from the floorplan to the final
stage are the same bytes. Release 1.1's ECO gave the DEF of the rebuild with
the clock rule restored (runs/eco_route.rst) and the netlist of eco_record.
Both sign-off runs passed:

::

   SIGNOFF PASS peace_lpe: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS peace_lpe: 32 passed; not applicable: antenna, levels

=====================  =====================  =====================
figure                 release 1.0            release 1.1
=====================  =====================  =====================
setup slack, SS        +0.158 ns              +0.158 ns
hold slack, FF         +0.012 ns              +0.012 ns
power                  153.24 mW              153.24 mW
wire                   324,077 um             324,162 um
placed cells           65,706                 65,757
frozen                 not applicable         6 of 6, 51 cells added,
                                              165 nets rerouted
=====================  =====================  =====================

Commit 387d206 is older than release 1.2's last scripts. The later commits
change flow/eco.tcl and flow/hold_repair.tcl only where release 1.2's
settings reach, and release 1.2's own release run below rebuilds both
earlier layouts again as the start of its frozen comparison.

Release 1.2 in the working build
=================================

Release 1.2's layout was built in the working build from the committed
scripts (build/flow_1_2, run release_1_2). Its stages after the clock tree
were run again as their scripts changed. Twice a stage's stamp changed
only through a file whose change could not reach that stage's output (the
settings file, and the routed ECO's procedure added to flow/hold_repair.tcl),
and the clock-tree, global-route and detailed-route databases were then
dated after their stamps instead of rebuilt. The clock-tree stage, rerun
once in between, gave the same report byte for byte. The sign-off run
signoff_12 was recorded there:

::

   signoff run signoff/peace_lpe.toml -j 8 --record --out build/signoff/peace_lpe
   PASS  frozen       4 of 4 items passed, 202 s
   SIGNOFF PASS peace_lpe: 31 passed; not applicable: antenna, levels, record

``make own-checks`` and ``make views`` passed on the same database, and
``make check-scripts-fault`` showed each own check failing on its bad input
made from it (the hold-buffer check at 11.00% of cell area). With
release 1.2 recorded under the name peace_lpe, releases 1.1 and 1.0 sign
off under the names peace_lpe_1_1 and peace_lpe_1_0, and their rows in
runs/signoff.csv are eco_signoff's and release_three_base's figures. Only
the lock, design and size checks of peace_lpe_1_1 were run after that
rename; both earlier releases' whole sign-off runs are those of
release_three_base above. Two clean clones were started for the
release run, with build/ empty and in this order:

::

   c786d49  make -j2 signoff signoff_flags=--release
   a0762e3  make -j2 signoff signoff_flags=--release

The first stopped in its first second:

::

   make: *** No rule to make target 'build/flow/6_final.spef', needed by 'build/flow/stamps/7_1_edit_record.sha'.  Stop.

The ECO's stamp hashes release 1.0's final SPEF, which only the final
stage's recipe writes, and no earlier run had met this because release 1.0
was always built before. Commit a0762e3 gives the final stage's DEF, SPEF
and netlist a rule, and ``make -n signoff`` on an empty build then plans
every stage. The second clone was stopped during synthesis by hand, once the
timing-view check of the working build had failed on the clock-to-output
arc of irq (2.7 ps at SS against the check's 2.0 ps), since its
``make views`` step would have failed the same way. Commit b6c955f moves
irq's port buffer back beside its pin in the routed ECO. A clean release
run of that commit, which rebuilds release 1.0's layout and release 1.1's
ECO as the start of the frozen comparison beside release 1.2's layout,
takes about two hours on this machine and was not made then.

The leakage swap (runs/leakage_recovery.rst) then added stage 5_3_leakage
to release 1.2's layout. The working build reran that stage, fill, the
final stage and the GDS on release_1_2's routed ECO database (run
leakage_swap), and run signoff_13 recorded the new figures with the views
committed first:

::

   signoff run signoff/peace_lpe.toml -j 8 --record --out build/signoff/peace_lpe
   SIGNOFF PASS peace_lpe: 31 passed; not applicable: antenna, levels, record

Release 1.2 (release_three)
===========================

Release 1.2 was released from a clean clone of commit a4b5b24 with build/
empty, beside the locked files, on this machine's 15 cores and 47 GB. The
commands below ran in order in that clone:

::

   make -j2 signoff signoff_flags=--release     1 h 39 min
   make views
   make own-checks
   make signoff release=1.1
   make signoff release=1.0

The first command synthesised release 1.0's RTL and the RTL of rtl/, and
built release 1.0's layout and release 1.2's layout side by side, two
stages at 8 threads each. Their detailed routes ran at the same time and
held 21.0 and 21.3 GB when read half an hour in, with 6 GB of the machine
still available. Release
1.1's ECO followed release 1.0's final stage, release 1.2's leakage
stage, fill and final stage followed its routed ECO, and the views were
built and checked before the sign-off run:

::

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 32 passed; not applicable: antenna, levels

The release bars leave nothing open. Every figure equals signoff_13's:
setup +0.139 ns at SS in the functional mode and +0.394 ns in shift, hold
+0.014 ns at FF in both modes, 153.11 mW with 9.21 mW of standard cells
and clock, 335,394 um of wire, 62,814 placed cells, a static drop of 1.62%
and 0 DRC violations. Release 1.2's final DEF and netlist equal those of
run leakage_swap byte for byte, and all 37 of its stage reports too. Its
SPEF differs only in the date line and its GDS only in the timestamps of
its library and cell records. Release 1.0's final DEF and netlist equal
five_margin's, and release 1.1's ECO gave the DEF and netlist of the
release_three_base rebuild.


``make views`` then checked every view of release 1.2 against this run, and
every port and endpoint agreed within 0.005 ps. ``make own-checks`` passed
every project check on the clone's final database:

=====================  ==============================================
check                  result
=====================  ==============================================
clock tree             skew 53.8 ps, insertion 315.3 ps at SS
hold buffers           3.85% of cell area (4,011 cells, 308.7 um2)
SLVT share             1.54% of 61,461 logic cells
reserved M7 tracks     0 of 10,183 M7 shapes on the 1,139 tracks
clock-arrival report   42 macro clock pins at SS and FF
four-state, RTL        50 reads after each reset, none unknown
four-state, netlist    the same 50 reads on the final netlist
scan shift             16 of 16 chains, 6,531 scan flops
=====================  ==============================================

``make signoff release=1.1`` built release 1.1's GDS and views under
build/views_1_1 from the ECO that the first command had run, and signed it
off under its own name:

::

   PASS  rebuilt      8 of 8 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 175 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_1: 32 passed; not applicable: antenna, levels

Its figures are eco_signoff's: setup +0.158 ns, hold +0.012 ns, 153.24 mW,
324,162 um of wire and 65,757 placed cells, with 51 cells added and 165
nets rerouted against release 1.0. Its GDS equals release_three_base's
apart from the timestamps of its records.

``make signoff release=1.0`` did the same for release 1.0 under
build/views_1_0:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_0: 31 passed; not applicable: frozen, antenna, levels

Its figures are release_one's: setup +0.158 ns, hold +0.012 ns, 153.24 mW,
324,077 um of wire, 57,245 cells at synthesis and 65,706 placed. Release
1.0's final DEF, netlist and all 30 report files equal those of the
release_three_base rebuild.

The four later commands took 2, 3, 19 and 18 minutes, so the whole release
ran in 2 h 21 min. The checks' failing demonstrations ran on the same
layout in the working checkout: ``make check-scripts-fault``, ``make
views-fault`` and ``make leakage-fault`` made each own check, each view
check and the leakage stage's floor fail on its bad input, as they must.

The commits after a4b5b24 add records, the analysis scripts
scripts/hold_fanout.tcl, scripts/threshold_picture.py and
scripts/path_compare.tcl, and the target ``make leakage-fault``. None of
them is an input of a stage, a view or a sign-off check.

Six-engine derivative and release 1.2 together (release_six)
============================================================

The derivative peace_lpe6 was released beside release 1.2 from a clone of
commit aa50420 made at 11:45 with build/ empty, beside the locked files, on
this machine's 15 cores and 47 GB. The clone's layouts were built while the
working build was still taking the derivative to sign-off, and the clone
was fast-forwarded four times, to 9ca2995, 2181f48, d54bd65 and finally
8e15194, each time before any stage that the new commits changed had run in
it, so that every stage ran with the scripts and settings of the final
commit. The make stamps, which hold the content of each stage's inputs,
confirm it: the sign-off targets below rebuilt nothing.

::

   11:45  make -j2 (the three layouts and their synthesis)   ended 13:15, status 2
   13:16  the same make again                                 ended 14:24, status 2
   14:25  the same make again                                 ended 14:57, status 0
   14:57  make -j2 signoff signoff-6 signoff_flags=--release  24 min
   15:22  make views own-checks views-6 own-checks-6 views-6-fault
          then make signoff release=1.1 and release=1.0

The layout step was stopped twice for memory. At 12:52 release 1.0's
detailed route in the clone was ended by hand and its make held, so that
the working build's routed ECO (about 20 GB) could run beside the clone's
other route; the make ended with status 2 and started again at 13:16. At
14:23 the kernel ended the clone's release 1.2 routed ECO, whose memory
score had been raised for that purpose, while the working build's views and
sign-off ran; the make ended with status 2 and started again at 14:25. Each
restart reran only the stage that had been ended. Two detailed routes at a
time, 20 to 22 GB each, are what the machine holds beside a sign-off run.

The layouts came out as before:

- The derivative's final DEF and netlist equal those of run six_third, byte
  for byte.
- Release 1.2's final DEF and netlist equal run release_three's, and so do
  all 37 of its stage reports.
- Release 1.0's final DEF and netlist and release 1.1's ECO DEF and netlist
  equal run release_three's.

``make -j2 signoff signoff-6 signoff_flags=--release`` built and checked
both designs' views side by side, then ran both sign-offs with the release
bars:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 214 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       1 of 1 items passed, 173 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe6: 32 passed; not applicable: antenna, levels

Nothing is open in either. Release 1.2's figures are signoff_13's (setup
+0.139 ns func SS and +0.394 ns shift, hold +0.014 ns, 153.11 mW, 335,394 um
of wire, 62,814 placed cells, IR 1.62%, DRC 0), and the derivative's are
signoff_6's (setup +0.124 ns func SS and +0.396 ns shift, hold +0.014 ns,
160.65 mW, 352,042 um of wire, 68,815 placed cells, IR 1.41%, DRC 0).


``make views own-checks views-6 own-checks-6 views-6-fault`` then passed in
13 min. The standalone SDC of each design agreed with its sign-off run on
every endpoint at both corners and in both modes. The own checks gave
release 1.2's figures (skew 53.8 ps, hold cells 3.85%, SLVT 1.54%, 16 of 16
chains of 6,531 flops, 50 reads known) and the derivative's (skew 75.0 ps,
insertion 330.7 ps, hold cells 3.81%, SLVT 4.47%, 0 shapes on the 1,182
reserved tracks, 16 of 16 chains of 7,060 flops, 53 reads known), and the
rename check failed as it must on each bad input:

::

   changed_value fails as it must: FAIL  text             peace_lpe6_slow.lib: line 93 differs beyond the name
   kept_name fails as it must: FAIL  text             peace_lpe6.lef: line 22655 still names peace_lpe: 'END peace_lpe'
   moved_shape fails as it must: FAIL  gds              peace_lpe6.gds: 2 differences beyond the top cell's name
   other_outline_gds fails as it must: FAIL  die              DIEAREA [0.0, 0.0, 226.8, 113.4] is not the frozen outline
   other_outline_lef fails as it must: FAIL  outline          SIZE 226.8 BY 113.4 is not the frozen outline's 218.700 by 109.350 um

The clone stood at 8e15194 for these steps. The commits after it change
only the README, the design review and the run records.

``make signoff release=1.1`` then built release 1.1's views and signed it
off from the same clone in 20 min:

::

   PASS  frozen       6 of 6 items passed, 214 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_1: 32 passed; not applicable: antenna, levels

``make signoff release=1.0`` did the same for release 1.0 in 20 min:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_0: 31 passed; not applicable: frozen, antenna, levels

The whole release took 4 h 31 min from the clone to the last sign-off, of
which the layouts took 3 h 12 min with the two restarts and the sign-offs,
views and checks 1 h 19 min.

Release 2.0, the 1.2 GHz grade (release_grade)
==============================================

Release 2.0 was released from a clone of commit a338140 made at 18:59 with
build/ empty, beside the locked files, on this machine's 15 cores and 47 GB.
The clone's layouts were built while the working build took the grade to
sign-off, and the clone was fast-forwarded four times, to 9ffdc0f, c585a4c,
1c58c2b and 49a8eec. Each fast-forward came before any stage that the new
commits changed had run in the clone, except for flow/eco.tcl, which
changed after release 1.2's routed ECO had run there and again after
release 1.0's. The third command ran both ECO stages again with the final
script, and both databases came out the same bytes, since the stamps of
the stages after them, which hash their input databases, asked for no
rerun. c585a4c arrived while release 1.1's ECO ran, which reads no file
that it changed.

::

   19:00  make final_1_2                                      ended 20:31, status 0
   20:42  make eco_final (release 1.0's layout and 1.1's ECO) ended 22:30, status 0
   22:31  make -j2 final_2_0 final_6 final_1_2 final eco_final ended 00:14, status 0
   00:19  make -j2 signoff signoff-6 signoff_flags=--release

The grade's synthesis netlist, final DEF and final netlist in the clone are
byte for byte those of run grade_first in the working build.
   00:19  make -j2 signoff signoff-6 signoff_flags=--release  ended 00:44, status 0
   00:44  make views own-checks                              ended 00:51, status 0
   00:51  make signoff release=1.2                            ended 01:14, SIGNOFF FAIL on rebuilt
   01:14  make signoff release=1.1                            ended 01:40, SIGNOFF PASS
   01:40  make signoff release=1.0                            ended 02:05, SIGNOFF PASS
   01:16  signoff run signoff/peace_lpe.toml -j 8 --out build/signoff/peace_lpe, at 00f5a3e   ended 01:32, SIGNOFF PASS

The layouts took 1 h 44 min in the third command, the grade's and the
derivative's side by side. ``make -j2 signoff signoff-6
signoff_flags=--release`` found every stage's stamp current, built and
checked both designs' views, and ran both sign-offs with the release bars:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 242 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS peace_lpe_1200mhz: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       1 of 1 items passed, 200 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe6: 32 passed; not applicable: antenna, levels

Nothing is open in either. The grade's figures are signoff_20's (setup
+0.043 ns func SS, hold +0.0079 ns FF, 183.36 mW, 325,505 um of wire,
pairs per us 9.379), and the rebuilt views equal the committed views/. The
derivative's figures are signoff_6's, and its rebuilt views equal the ones
committed at run release_six, so its layout is unchanged.

``make views own-checks`` in the clone passed every view check, with the
standalone constraints within 0.005 ps of the release sign-off on all
30,070 endpoints, and every own check, with the figures of run grade_first:
clk skew 53.7 ps, insertion 309.7 ps, hold cells 4.25%, SLVT 10.49%, no
shape on the 1,139 reserved tracks in the GDS or the abstract, 16 of 16
chains of 6,643 scan flops, and no unknown output over 50 reads in the RTL
and the final netlist.

The first sign-off of release 1.2 in the clone failed one check:

::

   FAIL  rebuilt      3 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 191 s
   SIGNOFF FAIL peace_lpe (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels

Its abstract and both timing models equalled the committed ones, and each
of the four constraints files and the clock-arrival report differed in one
line, the header that names the SPEF the view was timed with:
build/views_1_2/peace_lpe.spef, where release 1.2's views are built since
they moved under releases/1.2, against build/views/peace_lpe.spef in the
copies moved there from views/. Commit 00f5a3e writes those five files as
the sign-off builds them, with no other line changed. The clone was
fast-forwarded to it while release 1.1's sign-off ran, which reads none of
them, and the sign-off of release 1.2 was run again in the clone on the
same build, beside release 1.1's:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 205 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe: 32 passed; not applicable: antenna, levels

Release 1.2's layout in the clone is therefore run leakage_swap's as
committed: its abstract, models, constraints and clock-arrival report are
the committed ones, and its figures those of signoff_13.

Releases 1.1 and 1.0 then signed off in the same clone, each with its views
rebuilt equal to the committed ones:

::

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 280 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_1: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      8 of 8 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS peace_lpe_1_0: 31 passed; not applicable: frozen, antenna, levels

The whole release took 7 h 6 min from the clone to the last sign-off, in
one session, of which the layouts took 5 h 2 min over three commands,
the first two beside the working build's layout of the grade. The run
release_six's build folder was lost with its machine, so the released
designs' DEFs and netlists could not be compared with it byte for byte.
What the clone shows instead is that every committed view of releases
1.0, 1.1, 1.2 and the derivative, each written from its final database,
came out again the same, and that the grade's synthesis netlist, final DEF
and final netlist equal those of run grade_first.
