..
   ===========================================================================
   r11_release.rst : release 1.1 from a fresh clone
   ===========================================================================

===================================
Run 11: release 1.1, sign-off passed
===================================

1. Run
======

Release 1.1 is the commit that adds this record; no tag marks it. Its
figures come from this run, made from a fresh clone of commit 4f7b2b5 with
an empty build folder, in three steps. ``make signoff`` rebuilt the design
from synthesis to GDS at 8 threads, wrote the hand-off views, ran the
complete sign-off command with 14 cores and then every own check, in
36 minutes. The sign-off command then ran again with
``--release`` on the same build, and ``make views`` found the views up to
date. The flow, constraints and RTL are those of run 10, and the rebuild gave
the same routed DEF, GDS, LEF and Liberty files byte for byte, so every
figure of run 10 holds for the release. The regenerated stage slack report
and the views equal the committed ones, and the clone had no changed file
afterwards.

2. Result
=========

``make signoff`` gave SIGNOFF PASS with 30 checks passed and 4 not
applicable (frozen, antenna, levels, and lock: the clone's parent folder
holds no lock to compare with, so the check had nothing to judge; on the
same commit in the working tree, ``--only lock`` passed, as it did in run
10). The record check compared 20 figures with ``runs/signoff.csv`` and
found all within 2%. The release run gave SIGNOFF PASS under the release
bars, again with 30 checks passed, the same 4 not applicable and nothing
open, in 30 minutes. The main figures were these::

   setup/func/SS    +37.6 ps      hold/func/FF     +3.9 ps
   setup/shift/SS   +818.4 ps     hold/shift/FF    +3.9 ps
   drop/VDD         0.88 %        drop/VSS         0.89 %
   power            41.80 mW at TT on the workload (goal: at most 50 mW),
                    32.50 mW of it SRAMs (30.00 mW added by sign-off)
   die              244.62 x 163.08 um, 39,893 um2, utilization 56.07%
   placed cells     51,359        faults           9 of 9 caught
   mutants          93.3% and 95%                  record  20 of 20 within 2%

Every own check passed on the release database: the routed stage slack from
32.0 to 226.7 ps (spread 194.6 ps), the routed floorplan and scan targets
(17 of 17, with the SRAM clock gates beside their pins), the Liberty models
against flat timing at SS and FF (1,900 arcs each), the written constraint
views against the source constraints (every endpoint of both modes and both
corners within 0.5 ps), the scan shift through all 16 chains and the
four-state reset simulation on the RTL and the routed netlist. The reports
gave the SRAM gates' worst enable setup of +106.3 ps (G) and +285.0 ps (H)
at SS and enable hold of +153.9 and +106.8 ps at FF, 480 hold buffers, 90 of
them on SRAM write data, and the clock insertion of run 10.

3. Release 1.0
==============

Release 1.0 is commit 853593e, with its figures from run 8 on commit
a45ce02. Its design still builds: the same flow on commit 8997998, which
differs from 853593e only by the locked limits of release 1.1, rebuilt the
release 1.0 layout and reproduced every figure of its table, failing only
the new goal on power (run 9 record).

4. Left out
===========

As in run 10: the rise in hold buffers on SRAM write data was not traced to
its cause, the DRC deck checks a draw of windows in each run, the SRAM is a
black box in DRC and LVS, and power, drop and every path to or from an SRAM
rest on the SRAM's typical-only view and are estimates. Two mutants survive
that no port can show.
