..
   ===========================================================================
   r21_release.rst : second release run of release 1.5, from a fresh clone
   ===========================================================================

=======================================================
Run 21: release run of release 1.5 from commit 3b2b214
=======================================================

1. Run
======

Run 21 repeats the release run of release 1.5 from a fresh clone of commit
3b2b214, placed beside the lock, with an empty build folder (``make
signoff``, eight configurations four at a time on 3 cores each). Commit
3b2b214 differs from 6eff903 (run 20) in part B's committed views and in
the rule that makes them. The later commits move two make additions out of
files that release 1.3's frozen check holds (``tools/report.mk``,
``tests/faults/faults_portrait.mk``); make's database of rules and
variables is the same with and without the move.

2. Progress
===========

The layouts were rebuilt and equal those of run 20. While the first four
configurations ran, a CI run of the same commit on the same machine took
memory, and the kernel stopped three sign-off processes
(``fuzhou_mmse_g1100``, ``fuzhou_mmse_eco1``, ``fuzhou_mmse_eco1_g1100``,
out of memory). ``fuzhou_mmse``, ``fuzhou_mmse_portrait``,
``fuzhou_mmse_portrait_g1100`` and ``fuzhou_mmse_portrait_eco2`` gave
SIGNOFF PASS (31, 31, 31 and 32 checks), the last with the new views of
part B. The three stopped configurations were started again on the same
build with ``make run_signoff_NAME``.

The three repeated configurations then gave SIGNOFF PASS (31 checks each),
so all eight configurations passed on the one build of this clone, five in
``make signoff`` and three in its own rule run again. The table gives them.

===================================  ======  ==========================================
Configuration                        Checks  Verdict
===================================  ======  ==========================================
``fuzhou_mmse``                      31      SIGNOFF PASS
``fuzhou_mmse_g1100``                31      SIGNOFF PASS, run again after the stop
``fuzhou_mmse_eco1``                 31      SIGNOFF PASS, run again after the stop
``fuzhou_mmse_eco1_g1100``           31      SIGNOFF PASS, run again after the stop
``fuzhou_mmse_portrait``             31      SIGNOFF PASS, planted faults caught
``fuzhou_mmse_portrait_g1100``       31      SIGNOFF PASS, planted faults caught
``fuzhou_mmse_portrait_eco2``        32      SIGNOFF PASS, frozen and goals passed
``fuzhou_mmse_portrait_eco2_g1100``  32      SIGNOFF PASS, frozen and goals passed
===================================  ======  ==========================================

Since ``make signoff`` stopped at its failed sign-off step, its own checks
were run with the same make targets after it, on the same build, and all
passed in 517 s: the base's, the ECO of release 1.3's, part A's (floorplan
18 of 18, stage report 17 of 17 from 29.4 to 257.8 ps, views, scan shift,
reset, spare check, and the frozen checks of part A's files, placed
database, routed DEF and GDS) and part B's (views, mask report with ten
layers changed and none below M1, spare check with the plan, busy hand-over,
stage report). The generated stage reports equal the committed ones, and
``make views portrait_views eco2_views`` then had nothing to do.

The routed DEF files equal those of run 20: the base 105a3b9b..., the ECO
of release 1.3 66811f2f..., part A 36771934... with GDS 92810c6a..., and
part B 78e5d59c... with GDS 63b06ccc...

The release bars (``signoff run ... --release``) of the four portrait
configurations were started on this build after the sign-off, and had not
ended when this record was written. Release 1.5 is therefore not made.

3. Continuous integration
=========================

``make ci`` ran on a fresh clone of commit ab3af60 beside run 21 and passed
16 steps in 705 s (11 min 45 s) with an empty home folder. An earlier
clone, of commit 3b2b214, failed the frozen check of release 1.3 on
``tools/tools.mk`` and ``tests/faults/faults.mk``, to which release 1.5 had
added; commits 02bd823 and ab3af60 moved those additions to files of their
own. That failure is the frozen check catching a real change of release
1.3's files. CI was not timed on an idle machine in this session.

