..
   ===========================================================================
   r17_release.rst : release 1.4 from a fresh clone
   ===========================================================================

==========================================================
Run 17: release 1.4, sign-off passed in six configurations
==========================================================

1. Run
======

Release 1.4 is the commit that adds this record; no tag marks it. Its
figures come from this run, made from a fresh clone of commit e41b66a with
an empty build folder, in three steps. ``make signoff`` rebuilt the frozen
design of release 1.2 from synthesis to GDS at 8 threads, laid the ECO of
release 1.3 into its routed database, laid out the portrait derivative,
wrote the views of the three databases, ran the complete sign-off command in
the six configurations three at a time on 4 cores each, and then every own
check of the three databases, in 80 minutes. The sign-off command then
ran again with ``--release`` in both derivative configurations on the same
build, side by side on 7 cores each, in 22 minutes, and ``make views
eco1_views portrait_views`` found the views of the three databases up to
date. The clone lay beside the project's lock, so the lock check compared
the locked files in every configuration. The routed DEF checksums are
these::

   105a3b9bfbf4a484...  release 1.2, frozen design (equal to 34a161d's build)
   66811f2f8d0196d2...  release 1.3, ECO (equal to 34a161d's build)
   c57c13f87f09aa70...  release 1.4, portrait (equal to run 16)

The routed DEF of the frozen design and that of the ECO equalled those of a
build of release 1.3's commit 34a161d on this machine byte for byte, and
their sign-off figures equal those of runs 13 and 15, so releases 1.2 and
1.3 still rebuild from the files of this commit. The derivative's routed DEF
equalled run 16's. The frozen check passed on the clone's build, the
regenerated stage slack reports of the three databases and the views equal
the committed ones, and the clone had no changed file afterwards.

2. Result
=========

``make signoff`` gave SIGNOFF PASS in all six configurations: 31 checks
passed in each configuration of releases 1.2 and 1.3, with frozen, antenna
and levels not applicable to the frozen design and antenna, levels and
faults to the ECO, and 30 checks passed in each derivative configuration,
with frozen, antenna, levels and faults not applicable (the derivative has
no frozen start and lists no planted fault). The record check compared the
figures of each configuration with ``runs/signoff.csv`` and found all
within 2%. The release runs of both derivative configurations gave SIGNOFF
PASS under the release bars, each with 30 checks passed, the same 4 not applicable and nothing open. The main figures of
the six configurations were these::

   configuration               setup/func/SS   hold       power at TT
   fuzhou_mmse                 +142.1 ps       +2.5 ps    42.53 mW
   fuzhou_mmse_g1100           +51.1 ps        +2.5 ps    43.60 mW
   fuzhou_mmse_eco1            +143.8 ps       +2.4 ps    42.60 mW
   fuzhou_mmse_eco1_g1100      +52.8 ps        +2.4 ps    43.68 mW
   fuzhou_mmse_portrait        +130.9 ps       +4.6 ps    42.09 mW
   fuzhou_mmse_portrait_g1100  +39.9 ps        +4.6 ps    43.12 mW

The derivative's figures equal those of run 16, whose record gives them in
full: a die of 163.62 x 245.43 um (40,157 um2, height over width 1.500),
55.97% utilization, 52,428 placed cells, SLVT 15.3%, drop 0.94 and 1.19% at
1.1 GHz, every stage positive at 0.909 ns (30.7 to 206.5 ps, spread
175.8 ps), 414 hold buffers and chains of 485 or 486 flip-flops and 158.

3. Own checks
=============

Every own check passed on the three databases: the routed floorplan checks,
the stage reports, the view and constraint view checks, the scan shift, the
reset simulation of the RTL and of each netlist, and the reports of SRAM
clock gates, hold buffers, clock insertion, ``scan_en`` and port paths. The
derivative's floorplan check passed 18 of 18 and its stage report 17 of 17
stages.

4. Not checked
==============

The faults check applies only to the frozen design, whose planted faults
are listed. DRC covers a draw of the die's windows, and the SRAMs are black
boxes in DRC and LVS, as for every release. Power, drop and the SRAM paths
rest on the SRAM's typical-only view and are estimates.
