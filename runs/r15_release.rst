..
   ===========================================================================
   r15_release.rst : release 1.3 from a fresh clone
   ===========================================================================

===========================================================
Run 15: release 1.3, sign-off passed in four configurations
===========================================================

1. Run
======

Release 1.3 is the commit that adds this record; no tag marks it. Its
figures come from this run, made from a fresh clone of commit 87f2a07 with
an empty build folder, in three steps. ``make signoff`` rebuilt the frozen
design from synthesis to GDS at 8 threads, laid the ECO of release 1.3 into
its routed database, wrote the views of both, ran the complete sign-off
command in the four configurations two at a time on 7 cores each, and then
every own check of both databases, in 93 minutes. The sign-off command then
ran again with ``--release`` in both ECO configurations on the same build,
side by side on 7 cores each, and ``make views eco1_views`` found the views
of both databases up to date. The clone lay beside the project's lock, so
the lock check compared the locked files in every configuration.

The routed DEF of the frozen design equalled run 13's byte for byte, so
release 1.2 still rebuilds from the frozen sources of this commit, and the
ECO's routed DEF equalled run 14's. The regenerated stage slack reports of
both databases and the views equal the committed ones, and the clone had no
changed file afterwards.

2. Result
=========

``make signoff`` gave SIGNOFF PASS in all four configurations, each with 31
checks passed: the two configurations of the frozen design with frozen,
antenna and levels not applicable, and the two ECO configurations with
antenna, levels and faults not applicable (the ECO lists no planted fault of
its own). The record check compared the figures of each configuration with
``runs/signoff.csv`` and found all within 2%. The release runs of both ECO configurations gave
SIGNOFF PASS under the release bars, each with 31 checks passed, the same 3
not applicable and nothing open, in 39 minutes side by side on 7 cores
each. The main figures of
the two ECO configurations were these::

   grade                1.0 GHz           1.1 GHz
   setup/func/SS        +143.8 ps         +52.8 ps
   setup/shift/SS       +821.8 ps         +730.8 ps
   hold/func, FF        +2.4 ps           +2.4 ps
   power at TT          42.60 mW          43.68 mW (goal: at most 50 mW)
   drop VDD / VSS       0.88 / 0.90 %     0.96 / 0.90 %
   workload time        28,918.7 ns       26,358.7 ns
   die                  244.62 x 163.08 um, 39,893 um2, utilization 56.50%
   placed cells         52,587            SLVT 27.1%
   frozen               711 cells added, 136 removed, 229 resized, 268 moved, 2,488 nets rerouted
   mutants              93.3% and 100% in each configuration

The mutant of the COUNT_DROPPED clock gate that survived in run 14 was
caught by the core reset run, and only the two mutants of earlier releases
that no port can show survived.

Every own check passed on both routed databases. On the ECO database: the
stage slack at 909 ps against the stage table of release 1.3 from 46.3 to
144.2 ps (spread 98.0 ps), the routed floorplan and scan targets (17 of
17), the timing models against flat timing at SS and FF (1,900 arcs each),
the ten written constraint views of both grades against the source
constraints (every endpoint within 0.5 ps), the scan shift through all 16
chains of 7,439 flip-flops and the four-state reset simulation on the
patched RTL and the ECO's routed netlist. The reports gave 359 hold
buffers, 19 of them on SRAM write data, and the SRAM gates' worst enable
setup at 1.1 GHz of +121.8 ps (G) and +213.1 ps (H). On the frozen
database every own check gave run 13's figures again.

3. Earlier releases
===================

Release 1.2 is commit 5f5ef19, release 1.1 commit e3980a6 and release 1.0
commit 853593e. This run rebuilt the routed database of release 1.2 from
the frozen sources byte for byte, and runs 12 and 13 rebuilt the built
commits of releases 1.0 and 1.1 (run 12 record, section 1).

4. Left out
===========

As in run 14: a clip of the Q part alone of a divisor or gain operation is
not exercised, the draw of mutants placed none in the new logic, the DRC
deck checks a draw of windows, the SRAM is a black box in DRC and LVS, and
power, drop and every path to or from an SRAM rest on the SRAM's
typical-only view and are estimates. Hold at FF has 2.4 ps at both grades.
