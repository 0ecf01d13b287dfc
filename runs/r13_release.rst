..
   ===========================================================================
   r13_release.rst : release 1.2 from a fresh clone
   ===========================================================================

====================================================
Run 13: release 1.2, sign-off passed at both grades
====================================================

1. Run
======

Release 1.2 is the commit that adds this record; no tag marks it. Its
figures come from this run, made from a fresh clone of commit d85ce45 with
an empty build folder, in three steps. ``make signoff`` rebuilt the design
from synthesis to GDS at 8 threads, wrote the hand-off views, ran the
complete sign-off command with 14 cores in the configuration of each grade,
one after the other, and then every own check, in 56 minutes. The sign-off
command then ran again with ``--release`` in both configurations on the
same build, and ``make views`` found the views up to date. The clone lay
beside the project's lock, so the lock check compared the locked files in
both configurations.

The flow, constraints and RTL are those of run 12, and the rebuild gave the
same routed DEF, GDS, LEF and Liberty files byte for byte, so every figure
of run 12 holds for the release. The regenerated stage slack report and the
views equal the committed ones, and the clone had no changed file
afterwards.

2. Result
=========

``make signoff`` gave SIGNOFF PASS in both configurations, each with 31
checks passed and 3 not applicable (frozen, antenna, levels). The record
check compared 20 figures of each configuration with ``runs/signoff.csv``
and found all within 2%. The release runs of both configurations gave
SIGNOFF PASS under the release bars, each with 31 checks passed, the same 3
not applicable and nothing open, in 45 minutes side by side at 7 cores each.
The main figures were these::

   grade                1.0 GHz           1.1 GHz
   setup/func/SS        +142.1 ps         +51.1 ps
   setup/shift/SS       +824.5 ps         +733.5 ps
   hold/func, FF        +2.5 ps           +2.5 ps
   power at TT          42.53 mW          43.60 mW (goal: at most 50 mW)
   drop VDD / VSS       0.88 / 0.89 %     0.96 / 0.90 %
   workload time        28,903.7 ns       26,343.7 ns
   die                  244.62 x 163.08 um, 39,893 um2, utilization 56.34%
   placed cells         52,012            SLVT 27.1%
   faults               9 of 9 caught in each configuration
   mutants              93.3% and 95% in each configuration

Every own check passed on the release database: the routed stage slack at
909 ps from 55.9 to 144.2 ps (spread 88.4 ps), the routed floorplan and scan
targets (17 of 17), the Liberty models against flat timing at SS and FF
(1,900 arcs each), the ten written constraint views of both grades against
the source constraints (every endpoint within 0.5 ps), the scan shift
through all 16 chains and the four-state reset simulation on the RTL and
the routed netlist. The reports gave the SRAM gates' worst enable setup at
1.1 GHz of +121.8 ps (G) and +213.1 ps (H) at SS and enable hold of +140.5
and +128.8 ps at FF, 360 hold buffers, 19 of them on SRAM write data, the
clock insertion and gated subtree balance of run 12 (means within 14.3 ps
at SS), and the input port paths of run 12 (+118.0 ps or more at SS).

3. Releases 1.0 and 1.1
=======================

Release 1.1 is commit e3980a6 and release 1.0 commit 853593e. Each differs
from the commit that its release run built (4f7b2b5 and a45ce02) only in
documents and run records. Both built commits were rebuilt through the ECO
stage at 8 threads in this release's work, for the trace of the hold
buffers on SRAM write data (run 12 record, section 2): the rebuild of
4f7b2b5 gave the routed DEF of run 10 byte for byte, and that of a45ce02
gave run 8's 402 hold buffers, 51 of them on SRAM write data.

4. Left out
===========

As in run 12: the DRC deck checks a draw of windows in each run, the SRAM
is a black box in DRC and LVS, and power, drop and every path to or from an
SRAM rest on the SRAM's typical-only view and are estimates. Two mutants
survive that no port can show. Hold at FF has 2.5 ps at both grades.
