..
   ===========================================================================
   r07_scan_pins.rst : scan pins held to their stripes, stage balance failed
   ===========================================================================

=====================================================
Run 7: scan pins by stripe, stage balance failed
=====================================================

1. Changes
==========

Run 6 left the scan pins where the pin placer put them at the floorplan,
before any cell existed: all 16 scan_in pins at the west end of the north
edge (x from 2.0 to 2.8 um) and all scan_out pins at x = 110.7 to 114.0 um.
Run 7 (commit f087a59) held the two pins of each clk chain to the span of its
stripe on the north edge. On that layout a sign-off timing run read the input
hold of ``h_data[105]`` at FF as +0.0 ps, where the layout's own timing had
+2.1 ps, because the layout times both corners in one session and so counts
the port delays from another reference register than sign-off does at each
corner. The layout constraints therefore asked 5 ps more hold of every input
in the same commit. The run was made from a fresh clone with ``make signoff``.

2. Result
=========

The sign-off command gave SIGNOFF FAIL with 30 checks passed and one failed.
Timing was better than in run 6 (setup +50.4 ps at SS, hold +5.1 ps at FF,
power 70.24 mW), but the faults check found that the own stage checks failed
on the clean copy::

   error slow_stage_placed: the command fails without the fault
   stage E10  delay 563.5 ps  slack 363.4 ps  window 600 to 850  FAIL
   stage A2   delay 801.2 ps  slack 118.8 ps  window 600 to 800  FAIL
   error slow_stage_routed: the command fails without the fault
   stage slack from 42.4 to 305.6 ps, spread 263.3 ps
   stage balance: FAIL the loosest stage is more than 250 ps from the tightest

The new pin places moved the placement enough that the G write-back stage
(E10) became short, 563.5 ps on the placed design against its lower bound of
600 ps and 305.6 ps of slack after routing, while the multiply stage kept
42.4 ps. The stage balance of the specification then failed by 13.3 ps.

3. Decision
===========

The stage balance is a requirement and the scan pin places are not, so the
commit was reverted and the flow of run 6 restored. The clustered scan pins
stay a known weakness of the floorplan (block specification, section 14.5).
They cost long scan wires but no timing, since shift runs at 10 ns with more
than 770 ps of setup slack. The 5 ps of extra input hold went with the
revert. On the run 6 layout the worst input hold at FF in sign-off is
+4.7 ps (``scan_in[9]``, and +4.9 ps on ``h_data[106]``), next to the worst
hold of +4.5 ps on a scan input, so the difference between the layout's and
sign-off's port reference is recorded here and not acted on.
