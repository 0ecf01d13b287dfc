..
   ===========================================================================
   r08_release.rst : release 1.0 from a fresh clone
   ===========================================================================

===================================
Run 8: release 1.0, sign-off passed
===================================

1. Run
======

Release 1.0 is commit 853593e, the last commit of its documents and tool
notes; no tag marks it. Its figures come from this run, made on commit
a45ce02. Run 8 was made from a fresh clone of commit a45ce02 with an empty
build folder, in two steps. ``make signoff`` rebuilt the design from synthesis to
GDS at 8 threads, wrote the hand-off views, ran the complete sign-off
command with 14 cores and then every own check, in 19 minutes. The sign-off
command then ran again with ``--release`` on the same build. The flow,
constraints and RTL are those of run 6, and the rebuild gave the same routed
DEF, GDS, LEF and Liberty files byte for byte, so every figure of run 6
holds for the release. The regenerated stage slack report and the views
equal the committed ones, and the clone had no changed file afterwards.

2. Result
=========

``make signoff`` gave SIGNOFF PASS with 31 checks passed and 3 not
applicable (frozen, antenna, levels). The record check compared 20 figures
with ``runs/signoff.csv`` and found all within 2%. The release run gave
SIGNOFF PASS under the release bars, again with 31 checks passed, 3 not
applicable and nothing open, in 16 minutes. The main figures were these::

   setup/func/SS    +41.9 ps      hold/func/FF     +4.5 ps
   setup/shift/SS   +778.1 ps     hold/shift/FF    +4.5 ps
   drop/VDD         1.61 %        drop/VSS         1.56 %
   power            70.19 mW at TT on the workload, 58.28 mW of it SRAMs
   die              244.62 x 163.08 um, 39,893 um2, utilization 56.01%
   placed cells     51,362        faults           8 of 8 caught
   mutants          28 of 30 and 19 of 20         record  20 of 20 within 2%

Every own check passed on the release database: the routed stage slack from
35.2 to 216.2 ps (spread 181.0 ps), the routed floorplan and scan targets (16
of 16), the Liberty models against flat timing at SS and FF (1,900 arcs
each), the written constraint views against the source constraints (every
endpoint of both modes and both corners within 0.5 ps), the scan shift
through all 16 chains and the four-state reset simulation on the RTL and the
routed netlist.

3. Left out
===========

The DRC deck runs on a draw of 85 of the 425 windows of the die in each run.
Three further draws on the release build (``--only drc --seed 2``, ``3`` and
``4``) each found no marker beyond the 13 rule classes that stock blocks
break too (31,728, 31,327 and 32,057 such markers). The draws may overlap,
and how many distinct windows they covered together was not counted, so part
of the die has not been checked by the deck. The SRAM is a black box taken
as its LEF pins in DRC and LVS, and the kit has no LVS deck, so LVS traces
the GDS's metal and vias to the cells' pins without extracting devices.
Power, drop and every path that starts or ends at an SRAM rest on its
typical-only view and are estimates. The stage windows on the synthesized
netlist are a prediction and are not judged. The scan pins sit in two
clusters on the north edge (run 7 record). Mutants 21 and 27 survive, as no
port can show them.
