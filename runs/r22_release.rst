..
   ===========================================================================
   r22_release.rst : release run of release 1.5, from a fresh clone
   ===========================================================================

======================================================
Run 22: release run of release 1.5 from commit 76406ae
======================================================

1. Run
======

Run 22 is the release run of release 1.5. It was made from a fresh clone of
commit 76406ae, placed beside the lock, with an empty build folder, on a
machine that ran nothing else. Commit 76406ae holds the same sources,
constraints, flow, checks and configurations as commit ab3af60; the later
commits change only documents: the run records, the README, the releases
document and the tool notes. Nothing else ran beside it, so no step was stopped or repeated.

``make signoff`` built the base layout of release 1.2, the ECO of release
1.3 on it, the portrait with its spare islands (part A) and the metal-only
ECO on part A (part B), each to GDS and views, ran the complete sign-off
command in all eight configurations, four at a time on 3 cores each, and
then every own check on the four databases. It ended with exit status 0 in
7,709 s (2 h 8 min). The release bars (``signoff run
signoff/NAME.toml --release -j 3 --out build/release_NAME``) then ran in
the four portrait configurations, four at a time, on the same build.

2. Sign-off
===========

===================================  ======  =======================================  ===========================
Configuration                        Checks  ``make signoff``                         ``--release``
===================================  ======  =======================================  ===========================
``fuzhou_mmse``                      31      SIGNOFF PASS                             not run, not a bar of 1.5
``fuzhou_mmse_g1100``                31      SIGNOFF PASS                             not run, not a bar of 1.5
``fuzhou_mmse_eco1``                 31      SIGNOFF PASS                             not run, not a bar of 1.5
``fuzhou_mmse_eco1_g1100``           31      SIGNOFF PASS                             not run, not a bar of 1.5
``fuzhou_mmse_portrait``             31      SIGNOFF PASS, planted faults caught      SIGNOFF PASS, 31 checks
``fuzhou_mmse_portrait_g1100``       31      SIGNOFF PASS, planted faults caught      SIGNOFF PASS, 31 checks
``fuzhou_mmse_portrait_eco2``        32      SIGNOFF PASS, frozen and goals passed    SIGNOFF PASS, 32 checks
``fuzhou_mmse_portrait_eco2_g1100``  32      SIGNOFF PASS, frozen and goals passed    SIGNOFF PASS, 32 checks
===================================  ======  =======================================  ===========================

The checks that had nothing to judge are those of runs 18 to 21: frozen,
antenna and levels for the base and part A, antenna, levels and faults for
the ECO of release 1.3, and antenna and levels for part B. ``signoff/pending``
is empty, so nothing was open under the release bars.

Under the release bars the four portrait configurations gave the same
verdicts as in ``make signoff``, each report marked as a release run, with
the same checks not applicable, nothing open, and every figure of
``runs/signoff.csv`` measured again within its bound (the record check, 20
items in each). The four runs started together at 06:19 and ended between
55 and 69 minutes later.

3. Own checks
=============

Every own check that ``make signoff`` runs passed, in about 10 minutes:

- the base: floorplan 17 of 17, stage report (55.9 to 144.2 ps), views
  (1,900 arcs within 5 ps or 2% at SS and FF), the written constraints
  (func, shift and views, both grades, both corners, within 0.5 ps), scan
  shift of 16 chains and 7,379 flip-flops, reset simulation of the RTL and
  of the netlist, SRAM gates, hold buffers, clock insertion, scan enable
  and port paths;
- the ECO of release 1.3: the same checks, with 16 chains of 7,439
  flip-flops;
- part A: floorplan 18 of 18, stage report 17 of 17 (29.4 to 257.8 ps),
  views and written constraints, scan shift of 16 chains with the 62 spare
  flip-flops outside them, reset simulation, the spare check on the routed
  database (62 islands, worst distance 13.35 um, 746 channel cells outside
  the rule), and the frozen checks of part A's 62 files and placed database
  and of its routed DEF and GDS;
- part B: views and written constraints, the mask report (10 layers
  changed, V1 to M6, none below M1), the spare check with the plan (7
  spares used), the busy hand-over check in all 12 runs of the bench, and
  the stage report (17 of 17, 29.4 to 257.8 ps).

The stage reports that ``make signoff`` writes equal the committed ones
(the clone's ``git status`` was clean after the run), and ``make views``,
``make portrait_views`` and ``make eco2_views`` then had nothing to do
(``make -q`` returned 0 for each).

4. Databases
============

The routed DEF files equal those of runs 20 and 21, the base's and the ECO
of release 1.3's equal those of release 1.4 (run 17), and part A's DEF and
GDS equal the checksums of ``tests/frozen/part_a_routed.sha256``:

============================  ===========  ===========
Database                      DEF          GDS
============================  ===========  ===========
Base (release 1.2)            105a3b9b...  01d806e8...
ECO of release 1.3            66811f2f...  dc6eb10f...
Part A (portrait, spares)     36771934...  92810c6a...
Part B (metal-only ECO)       78e5d59c...  63b06ccc...
============================  ===========  ===========

The figures of release 1.5 are therefore those of runs 18 (part A) and 19
(part B), which this run rebuilt byte for byte.

5. Continuous integration
=========================

``.ci/run`` ran on a fresh clone of commit 76406ae on the idle machine,
before this run started, with an empty home folder: 16 steps passed, 0
failed, with ``make ci`` reporting 487 s and the whole script, package
installation included, 8 min 11 s of wall time. The CI system's own run on
the same commit passed in 605 s.

6. Earlier releases from their commits
======================================

After the release run, each earlier release commit was checked out in a
clone of its own, beside the lock, with a build folder that held only that
commit's CI run (described below), and built again with its own make rules
at its own thread count (8). Release 1.4's portrait started from the
placed database that its CI had built:

=======  =======  =====================  =====================================
Release  Commit   Built                  Routed DEF, sha256
=======  =======  =====================  =====================================
1.0      853593e  ``make gds``           315d748f... (no checksum on record)
1.1      e3980a6  ``make gds``           31696982... (no checksum on record)
1.2      5f5ef19  ``make gds``           105a3b9b..., equal to run 22's base
1.3      9682a79  ``make eco1_gds``      66811f2f..., equal to run 22's ECO
1.4      2502581  ``make portrait_gds``  c57c13f8..., equal to run 17's
=======  =======  =====================  =====================================

Each build ended without an error. Each commit's ``make ci`` was run as
well. In every one the lock check fails, since the lock now also holds
files that came after that release (release 1.4's, for example, lacks the
two limit files of part B), and each earlier CI stops at that first
failure. The checks that ran beside the lock passed in each: design, bench,
coverage and mutants in releases 1.0 to 1.4, and, in release 1.4, also the
placement repair, frozen, floorplan and portrait placement steps and, run
by hand after CI, the scan shift, the equivalence proof and the reset
simulation. The other steps of releases 1.0 to 1.3's CI were not run.
