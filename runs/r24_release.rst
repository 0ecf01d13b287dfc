..
   ===========================================================================
   r24_release.rst : release run of release 1.6, from a fresh clone
   ===========================================================================

======================================================
Run 24: release run of release 1.6 from commit 053ebcd
======================================================

1. Run
======

Run 24 is the release run of release 1.6. It was made from a fresh clone
of commit 053ebcd, placed beside the lock, with an empty build folder, on
a machine that ran nothing else. The later commits change only documents:
the stage tables' G1 (section 4), the specifications, the run records, the
README and the releases document.

``make signoff SIGNOFF_CONFIGS="fuzhou_mmse_portrait_eco3
fuzhou_mmse_portrait_eco3_g1100" SIGNOFF_AT_ONCE=2`` built the base layout,
part A and the revision of release 1.6, each to GDS and views, ran the
complete sign-off in the revision's two configurations side by side on 7
cores each, and then every own check on the three databases. It ended with
exit status 0 in 2,488 s (41 min). The base's and part A's four
configurations were not signed off again: their sources, flow and
databases are those of run 22, which signed them off. The release bars
(``signoff run signoff/NAME.toml --release -j 7 --out
build/release_NAME``) then ran in the revision's two configurations, side
by side, on the same build.

2. Sign-off
===========

====================================  ======  ============================================  ==========================
Configuration                         Checks  ``make signoff``                              ``--release``
====================================  ======  ============================================  ==========================
``fuzhou_mmse_portrait_eco3``         31      SIGNOFF PASS, three planted faults caught     SIGNOFF PASS, 31 checks
``fuzhou_mmse_portrait_eco3_g1100``   31      SIGNOFF PASS, three planted faults caught     SIGNOFF PASS, 31 checks
====================================  ======  ============================================  ==========================

Frozen, antenna and levels had nothing to judge. The record check compared
every figure with the rows that run 23 wrote into ``runs/signoff.csv``, and
all lay within their bounds. ``signoff/pending`` is empty, so nothing was
open under the release bars. Under the release bars both configurations
gave the same verdicts, each report marked as a release run, with the same
checks not applicable; the two runs ended together after 1,661 s.

3. Own checks
=============

Every own check that ``make signoff`` runs passed:

- the base: floorplan 17 of 17, stage report 17 of 17 (55.9 to 144.2 ps),
  views (1,900 arcs within 5 ps or 2% at SS and FF), the written
  constraints, scan shift of 16 chains and 7,379 flip-flops, reset
  simulation of the RTL and of the netlist, SRAM gates, hold buffers, clock
  insertion, scan enable and port paths;
- part A: floorplan 18 of 18, stage report 18 of 18 (29.4 to 257.8 ps),
  views and written constraints, scan shift of 16 chains and 7,439
  flip-flops, reset simulation, the spare check on the routed database (62
  islands, worst distance 13.35 um), and the frozen checks of its 62 files
  and placed database and of its routed DEF and GDS;
- release 1.6: floorplan 18 of 18, stage report 18 of 18 (27.5 to
  233.8 ps), views and written constraints, scan shift of 16 chains and
  7,449 flip-flops, reset simulation of the RTL and of the netlist, the
  spare check on the routed database (62 islands, worst distance 13.64 um),
  the reports, and the busy hand-over check in all 12 runs of the bench
  (for example 873 of 1,088 snapshot loads inside estimates in the core
  reset run).

The stage reports that the run wrote equal those committed at 053ebcd (the
clone's ``git status`` was clean after the run).

4. Databases
============

The routed databases equal those of the working build, and the base's and
part A's equal run 22's:

============================  ===========  ===========
Database                      DEF          GDS
============================  ===========  ===========
Base (release 1.2)            105a3b9b...  not compared
Part A (portrait, spares)     36771934...  92810c6a...
Release 1.6                   809d53ce...  dc52e272...
============================  ===========  ===========

The figures of release 1.6 are therefore those of run 23, which this run
rebuilt byte for byte. After the run, commit d2d0fbf took ``port_block``
out of the stage G1, whose worst path in release 1.6 had been A2's read
address path, and wrote the five stage reports again from the same
databases; G1 then reads 122.1 ps in release 1.6 and the spreads are
unchanged.

5. Continuous integration
=========================

``.ci/run`` ran after the release run on a fresh clone of commit 37a46ed,
whose sources, flow and configurations equal 053ebcd's, beside the lock and
with an empty home folder: 17 steps passed, 0 failed, with ``make ci``
reporting 387 s and the whole script 390 s of wall time, the packages being
installed already.

