..
   ===========================================================================
   r14_filter_sat_eco.rst : release 1.3 ECO on the routed database of run 12
   ===========================================================================

============================================================
Run 14: filter saturation status as an ECO, sign-off passed
============================================================

1. Run
======

Run 14 is the layout of release 1.3. The frozen design of release 1.2 was
built again from synthesis to GDS at 8 threads, and its routed DEF equalled
run 13's byte for byte. The ECO stages of the Makefile then took that routed
database to the patched design at 8 threads, with the flow, patches and
checks of commit b480383, and the complete sign-off command ran with
``--record`` in both ECO configurations side by side on 7 cores each
(``fuzhou_mmse_eco1`` at 1.0 ns, ``fuzhou_mmse_eco1_g1100`` at 0.909 ns).
The own checks and reports then ran on the ECO database (``make eco1_checks
eco1_reports``).

The ECO stages are these, each saving its database:

- ``eco1_synth``: the frozen synthesis again with its choices written, whose
  netlist equalled the base netlist byte for byte, then the patched copy
  following those choices (130 of 139 operators followed),
- ``eco1_netlist``: scan twins under their names, the base chains traced in
  the routed base netlist and copied with their polarity (one inverter
  keeps it on one link), and the 60 new flip-flops chained after the base
  flip-flop of their own module,
- ``eco1_update``: the routed base takes on that netlist, the new clock and
  enable pins move to the trees, and the checks before detailed routing,
- ``eco1_route``: fill back and detailed route,
- ``eco1``: the base flow's ECO stage (repair on extracted parasitics,
  incremental route, fill, final views),
- ``eco1_gds`` and ``eco1_views``.

2. Netlist of the change
========================

``make eco1_difference`` pairs the cells of the base and ECO netlists
through the layout tool's netlist update, since generated cell names shift
between two synthesis runs. Of the base netlist's 47,236 cells the ECO
netlist keeps 47,212, changes none, removes 24 and adds 455, of which 60
are flip-flops and one a clock gate. The update found 137 register inputs
with another signal and proved 8,766 nets equal, and gave up on 12, whose
cones it takes from the new netlist. The 24 removed cells lie in lane 2's
products, the apply unit's sums and the APB read multiplexer, where
synthesis did not follow 9 of the base's 139 operators.

The new flip-flops are the six lane clip registers (two contexts in each of
three lanes), the two context flags, the event register and the sticky bit
in the sequencer, the 16 bits of the counter behind its own clock gate, and
17 bits of the status message on each side of the crossing. Of the 7,439
flip-flops 7,045 are clocked through a gate, and the gates number 109.

3. Update of the routed database
================================

The update kept 57,901 of the base's 58,305 cells in their places and
54,755 of its 56,718 nets with their wires, and took the fillers out. The
first attempt stopped at once::

   [ERROR ECO-0017] The new netlist changes scan_enable_0_875153, which is under dont_touch or has fixed wires.

The base flow keeps the ``scan_en`` tree under ``dont_touch``, and the new
scan enables join that signal. The stage now releases the tree's 342 nets
while the netlist goes in and the enables move, and keeps them again after.

The update builds no tree. Each new clock pin moves to the net of the
nearest base pin of its kind under the same root (a register leaf, or the
net that feeds the sibling counters' gates for the new gate), and each new
enable to the nearest leaf of the ``scan_en`` tree. 122 pins were placed
so, and 34 nets were routed again. Before detailed routing the stage checks
that the ``scan_en`` port net has one load and that every new register lies
within 30 ps of its clock's mean arrival at SS. The new registers lay within
15.7 ps (``eco1_update/new_sinks.txt``). Both checks were seen to fail on a
bad input in a scratch copy: with the new clock pins left where the update
put them, ``u_filter_engine.context_clipped[0]`` lay 73.3 ps before the
mean, and with one new enable put back on the port net the port net had 2
loads.

The second attempt repaired with the base flow's ECO margin of 5 ps of
setup and routed clean, but lost setup where the update rebuilt cones:

=====  ==============  ================  ================
Stage  Run 12, routed  Update aim 5 ps   Update aim 45 ps
=====  ==============  ================  ================
E3     55.9            7.9               46.3
A6     74.8            11.2              53.4
Worst  55.9            7.9               46.3
=====  ==============  ================  ================

The update aims its repair at a setup slack of its own where the edit costs
slack, so the third attempt asks for the base layout's routed margin
(+46.9 ps at SS in the flow's timing). It added 711 cells, removed 136 and
routed clean, and every stage kept 46.3 ps or more. That layout is run 14.

4. Result
=========

Sign-off gave SIGNOFF PASS in both ECO configurations, each with 30 checks
passed and 4 not applicable (antenna, levels, faults, which lists no fault
for the ECO, and record, which wrote the figures to ``runs/signoff.csv``).
The frozen check found ports, pins, pin order and outline kept, and the
goals held: 711 cells added, 136 removed, 229 resized and 268 moved, and
2,488 nets routed again. Equivalence compared the routed netlist with the
ECO's synthesized netlist and the patched RTL. The bench passed its twelve
runs at each grade, and the mutants check passed (below). The table
compares run 14 with run 12, the layout of release 1.2. Slacks, power and
drop are sign-off's, the rest comes from the own checks and reports on the
ECO database (``make eco1_checks eco1_reports``).

====================================  ==================  ==================  ==================  ==================
Figure                                Run 12, 1.0 GHz     Run 14, 1.0 GHz     Run 12, 1.1 GHz     Run 14, 1.1 GHz
====================================  ==================  ==================  ==================  ==================
Setup, func, SS                       +142.1 ps           +143.8 ps           +51.1 ps            +52.8 ps
Setup, func, TT                       +304.9 ps           +303.8 ps           +213.9 ps           +212.8 ps
Setup, func, FF                       +355.8 ps           +355.1 ps           +264.8 ps           +264.1 ps
Setup, shift, SS                      +824.5 ps           +821.8 ps           +733.5 ps           +730.8 ps
Hold, both modes, SS                  +19.2 ps            +18.7 ps            +19.2 ps            +18.7 ps
Hold, both modes, TT                  +10.5 ps            +9.2 ps             +10.5 ps            +9.2 ps
Hold, both modes, FF                  +2.5 ps             +2.4 ps             +2.5 ps             +2.4 ps
Power at TT on the workload           42.53 mW            42.60 mW            43.60 mW            43.68 mW
Static drop, VDD / VSS                0.88 / 0.89%        0.88 / 0.90%        0.96 / 0.90%        0.96 / 0.90%
Workload time                         28,903.7 ns         28,918.7 ns         26,343.7 ns         26,358.7 ns
Placed cells                          52,012              52,587              52,012              52,587
Synthesized cells                     47,226              47,623              47,226              47,623
Cell area                             7,753.8 um2         7,817.5 um2         7,753.8 um2         7,817.5 um2
Utilization                           56.34%              56.50%              56.34%              56.50%
SLVT share of routed cells            27.1%               27.1%               27.1%               27.1%
Stage slack, routed, 909 ps           not run             not run             55.9 to 144.2 ps    46.3 to 144.2 ps
Stage slack spread                    not run             not run             88.4 ps             98.0 ps
Clock insertion of clk, SS            231.2 to 290.4 ps   230.9 to 297.6 ps   same layout         same layout
Gated groups, spread of means, SS     14.3 ps             21.9 ps             same layout         same layout
Hold buffers                          360                 359                 360                 359
of them on SRAM write data            19                  19                  19                  19
Clock gates                           108                 109                 108                 109
Flip-flops                            7,379               7,439               7,379               7,439
====================================  ==================  ==================  ==================  ==================

The power rose by 0.07 and 0.08 mW, within the 0.1 mW that the change was
allowed. The workload of the patched bench holds weak-layer channels, which
the bench of release 1.2 did not, and takes 15 ns more; its slot of 273
estimates is still 18,630 cycles. The drop is unchanged within 0.01%.

The new registers of the lanes end stage E5, whose worst path is still one
of the old ends (+97.9 ps). The paths into the six clip registers keep
+125.6 ps of setup and +112.0 ps of hold at SS. The new counter is the
latest group of registers behind a clock gate (mean 283.1 ps at SS without
derates), because its gate hangs on the net of the other counters' gates
and drives its 16 flip-flops directly, so the spread of the group means
rose from 14.3 to 21.9 ps. The new registers lay within 15.7 ps of the mean
of ``clk`` when the update stage checked them.

The chains keep their base order, and the new flip-flops follow a base
flip-flop of their own module. The routed floorplan check found 16 chains
holding all 7,439 scan flip-flops, with lengths 483, 505, 483, 483, 482,
488, 483, 482, 483, 482, 483, 483, 482, 482, 497 and 158, and the scan
shift passed through every chain at 10 ns. Of the 60 new flip-flops chain 1
took 23, chain 5 six, chain 14 fourteen and chain 15 the 17 ``pclk`` bits
of the status message.

The mutants check of the patched design passed in both configurations,
with 28 of 30 mutants caught in all logic (93.3%) and 19 of 20 in control
logic (95%). None of the 50 fell in the new logic. One control mutant
survived in the clock gate of COUNT_DROPPED, which then did not open on a
core reset, because the core reset run had no dropped estimate to clear.
The run now drops six estimates first and compares every counter after the
reset (commit 857a205), and it fails on that mutant, where the bench of this
run passed. The two mutants of earlier releases that no port can show
survive as before. The new logic was tested against broken copies by hand
instead: flags tagged by phase, the flag taken at the row's load, a Q clip
of the divisor counted and flags without the lane's live operation each
failed the per-estimate comparison, and a counter without saturation, a
lost error bit and a counter kept over a core reset each failed a bench.

The LEF of release 1.3 is the file of release 1.2 byte for byte, and the
timing models of release 1.3 (``views/release_1_3/``) matched flat timing
within 0.9 ps at 1,900 arcs at SS and at FF. The picture marks the new
cells (``doc/layout_release_1_3.png``).

.. image:: ../doc/layout_release_1_3.png

5. Left out
===========

The ECO's bench runs the twelve runs of sign-off and the counter bench,
which drives the counter and APB block alone, and a Q-only clip of a divisor
or gain operation was found in no channel searched, so that case of the
clip rule is not exercised. The F4 stall is inferred from the G buffer's
read pattern, not observed in the bench. As in run 12: the DRC deck checks
a draw of windows, the SRAM is a black box in DRC and LVS, and power, drop
and every path to or from an SRAM rest on the SRAM's typical-only view and
are estimates.
