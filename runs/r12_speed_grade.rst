..
   ===========================================================================
   r12_speed_grade.rst : 1.1 GHz grade, its closure and its hold buffers
   ===========================================================================

==============================================================
Run 12: the 1.1 GHz grade, sign-off passed at both grades
==============================================================

1. Run
======

Run 12 is the layout of release 1.2. It was built from synthesis to GDS at
8 threads with the flow of commit 4ed37c9, for a core period of 909 ps, and
the complete sign-off command ran with ``--record`` in the configuration of
each grade, one after the other, on the same database (1.1 GHz at 0.909 ns,
1.0 GHz at 1.0 ns). Run 13 rebuilt the same routed database byte for byte
from a fresh clone, so every sign-off figure of run 12 is also in run 13's
reports.

This record was written after the release commit (5f5ef19), in the commit
that adds it. The trial builds of the closure and of the hold buffer trace
had not been kept, so every trial was built again for this record at
8 threads, and the figures below come from those rebuilds:

- the trials 12a to 12f from commit 5f5ef19, with the one setting of each
  trial changed (section 3),
- the layouts of releases 1.0 and 1.1 from their built commits a45ce02
  (run 8) and 4f7b2b5 (run 10), and four trials on the flow of 4f7b2b5
  (section 2),
- run 12 itself from commit 5f5ef19, whose routed DEF equalled run 13's.

The rebuilds of 4f7b2b5 and a45ce02 gave the routed DEF of the earlier
rebuilds of the release 1.2 work, and that of 4f7b2b5 is run 10's. The
figures per SRAM come from ``make sram_write_hold``, the hold buffer counts
from ``make hold_buffers`` on the tree and routed stages, the cell counts
from ``make cell_count``, and the stage tables from the stage check on the
tree stage (``make check_stages_cts``). The four report scripts were run
from this commit on the older builds.

2. Hold buffers on SRAM write data
==================================

Release 1.1 (run 10) carried 90 hold buffers on SRAM write data, against 51
in release 1.0 (run 8), and run 10's record left the cause open. The trace
below compares the two releases stage by stage, at FF, on the worst hold
path into each SRAM's write data pins. "Launch" is the clock arrival at the
launching register and "capture" that at the SRAM clock pin, both against
the mean arrival at the register clock pins, and "path" the delay from the
launching clock pin to the write data pin.

The tree stage put about the same number on write data in both releases
(19 and 18), and the routed design with extracted parasitics, before the
ECO stage, then showed the paths that the ECO stage repaired. The table
gives the routed stage before repair (ps).

=====  ========  =========  =========  ========  =========  =========
SRAM   Launch 8  Launch 10  Capture 8  Capture   Slack 8    Slack 10
                                       10
=====  ========  =========  =========  ========  =========  =========
H0     +22.5     +18.9      +6.8       +6.8      -0.2       -1.9
H1     +22.5     +18.9      +6.8       +6.1      +2.5       +1.5
H2     +22.5     +18.9      +2.0       +10.1     +14.2      +4.4
H3     +22.5     +18.9      +1.6       +10.0     +15.9      +5.8
H4     +22.5     +18.9      +6.0       +5.4      +13.6      +8.8
G0     +26.6     +27.5      +5.8       +4.9      -6.5       -5.5
G1     +26.6     +27.5      +8.2       +1.6      -7.6       +4.2
G2     +27.7     +27.5      +8.3       +0.3      -6.8       +7.3
G3     +27.7     +27.5      +8.1       +4.5      -9.2       +7.1
G4     +27.7     +27.5      +7.7       +4.4      -8.4       +7.7
=====  ========  =========  =========  ========  =========  =========

The tree of release 1.1 clocks the H port's entry registers, which launch
the H write data, 3.6 ps earlier against the register mean, and the H2 and
H3 SRAM pins 8.1 and 8.4 ps later, each within the tree's skew limit. Both
moves take hold slack from the H SRAMs, and H2 to H4 lost 4.8 to 10.1 ps.
In the G buffer release 1.1 is better, with G1 to G4 between +4.2 and +7.7 ps
against -9.2 to -6.8 ps.

The tree stage did not see these paths. It times them with the placement
estimate, which gives the worst write data path of each SRAM 9.1 to 50.8 ps
more delay than extraction on the routed design of run 10, and puts the
register mean 18.7 ps later. The hold slack of the worst path of each SRAM
at the tree stage is 9.6 to 45.3 ps above the extracted figure, and no write
data pin was under the 5 ps margin of hold repair in either release
(``write_hold: 0 write data pins under the margin of 5 ps``). With
extraction, before the ECO stage, run 8 had 112 pins under the margin
(48 missed) and run 10 had 63 (18 missed).

The ECO stage then added 32 write data buffers in run 8 and 72 in run 10.
In run 8 they went to the SRAMs whose pins failed (G0 to G2, H0 and H1),
and 33 more pins stood behind a buffer afterwards, against 112 pins under
the margin before. In run 10 the repair reached
pins that had not been under the margin: H2 to H4, with 3 pins under it
before the stage, ended with 20 pins behind a hold buffer, and 6 write data
bits ended with every SRAM load behind one (1 in run 8). Each buffer that
the repair puts in front of one SRAM pin takes that load off the bit's net,
so the remaining loads see an earlier arrival. The counts per SRAM, before
and after the ECO stage, are given in the next table.

=====  ==========  ===========  ==========  ===========
SRAM   Run 8       Run 8        Run 10      Run 10
       before ECO  after ECO    before ECO  after ECO
=====  ==========  ===========  ==========  ===========
H0     9           20           18          30
H1     0           10           0           18
H2     0           0            0           8
H3     0           0            0           6
H4     0           0            0           6
G0     5           9            0           17
G1     4           7            0           5
G2     1           4            0           0
G3     0           1            0           0
G4     0           1            0           0
=====  ==========  ===========  ==========  ===========

Four changes of the flow of release 1.1 were tried against the count, each
built from synthesis to GDS on commit 4f7b2b5 with that one change. Hold
buffers are those of the routed design.

=========================================================  =====  ===========
Trial                                                      Total  SRAM write
                                                                  data
=========================================================  =====  ===========
Run 10 as built                                            480    90
Hold repair on the global routes, before detailed routing  564    112
Tree built without the data paths (untimed)                505    66
30 ps of hold uncertainty at the SRAM clock pins, tree      510    105
stage
No useful skew in the tree                                 480    90
=========================================================  =====  ===========

The untimed tree lowered the count on write data but raised the total, and
the other trials raised both or changed nothing (the tree without useful
skew is the tree of run 10). The flow was therefore not changed for this.
With the tree of release 1.2 (run 12) the tree stage put 16 hold buffers on
SRAM write data, all at H0, and the ECO stage 3, 19 in all out of 360. Its
H port registers launch at +14.9 to +16.7 ps and its H SRAM pins capture at
-2.2 to +2.3 ps against the register mean, and 2 write data pins were under
the margin before the ECO stage.

3. Closure at 0.909 ns
======================

The trials 12a to 12f were each built from synthesis through the clock tree
stage on commit 5f5ef19, with the setting of the trial, and 12d and 12e on to
the ECO stage. Synthesis is the same in all of them. The settings against
the flow of run 12 were these:

- 12a: the tree of LVT buffers of release 1.1, and the repair at the layout
  tool's default price of period (the flow of release 1.1 at 0.909 ns),
- 12b: the repair at the default price (12a with the SLVT tree),
- 12c: 12a with a skew limit of 10 ps,
- 12d: the tree of LVT buffers (12a with the repair price of 10% of area
  for 1% of the period),
- 12e: placement repair at the default price, the stages from the tree on
  at 10% (12b and 12d with the placement stages as in 12a),
- 12f: regions for the three lanes and the reciprocal unit in global
  placement (run 12 with the regions).

The worst slack of each register stage at the tree stage at SS, from the
stage check on the placed design with its tree, is given in the next table
(ps). Run 12 is the flow of release 1.2.

======  ======  ======  ======  ======  ======  ======  ======
Stage   12a     12b     12c     12d     12e     12f     Run 12
======  ======  ======  ======  ======  ======  ======  ======
E1      109.1   125.2   109.1   130.8   118.0   148.1   134.8
E2      4.1     8.9     4.1     65.7    22.3    47.3    69.8
E3      -50.7   -48.5   -50.7   47.9    55.5    41.7    48.5
E4      -2.9    -4.7    -2.9    88.2    71.8    66.6    51.8
E5      35.9    36.0    35.9    95.7    53.8    53.2    84.8
E6      92.8    87.1    92.8    179.3   146.5   286.2   140.7
E7      85.9    109.3   85.9    114.7   76.3    171.4   107.5
E8      -35.0   -32.1   -35.0   83.7    75.5    71.8    102.2
E9      -17.0   2.2     -17.0   53.5    46.0    49.5    68.3
E10     107.1   166.2   107.1   185.5   138.8   177.6   144.2
A1      49.2    47.8    49.2    95.4    67.9    58.7    62.7
A2      41.9    43.6    41.9    88.3    66.6    96.1    97.1
A3      72.6    73.1    72.6    90.3    75.3    72.6    91.7
A4      57.8    61.5    57.8    157.1   83.5    87.7    131.3
A5      -8.4    -8.9    -8.4    74.5    75.9    119.9   100.3
A6      -52.6   -34.7   -52.6   49.5    21.9    19.8    63.1
Worst   -52.6   -48.5   -52.6   47.9    21.9    19.8    48.5
Spread  161.7   214.7   161.7   137.6   124.5   266.4   95.7
======  ======  ======  ======  ======  ======  ======  ======

With the flow of release 1.1 the repair after the tree stopped with the
clock missed by 52.6 ps (TNS -3,823 ps) and 15,310 um2 of the core free, and
its message named the price of period as the setting that bound it
(tools notes, section 5). The SLVT tree (12b) took the insertion delay from
286.1 - 299.2 ps to 242.1 - 258.3 ps, which gained 4.1 ps on the worst stage.
The skew limit of 10 ps (12c) built a tree of the same latency and skew as
12a (286.1 - 299.2 ps, 13.0 ps), with the same stage slacks. The repair price
of 10% (12d) closed every stage with 47.9 ps or more, and the SLVT tree on
top of it (run 12) narrowed the spread from 137.6 to 95.7 ps. Placement
repair at the default price (12e) left stage A6 at 762.1 ps on the placed
design, over its window of 609 to 759 ps, and the placed stage check failed
there. The lane regions (12f) gave E6 +286.2 ps and A6 +19.8 ps, a spread of
266.4 ps, over the 250 ps of the requirement.

The apply front end and the G buffer's ``ce`` (review finding S3) are given
for each trial that reached the ECO stage in the next table, from the stage
check at the tree stage and from ``make ram_gates`` on the routed database
(ps at SS).

==========================  ======  ======  ======
Figure                      12d     12e     Run 12
==========================  ======  ======  ======
A1, tree stage              95.4    67.9    62.7
A2, tree stage              88.3    66.6    97.1
A3, tree stage              90.3    75.3    91.7
G buffer ``ce`` setup       120.4   87.7    121.8
H buffer ``ce`` setup       291.6   254.1   213.1
==========================  ======  ======  ======

The trials give these whole-design figures (WNS of clk at SS from the flow's
own timing, standard-cell area and placed cells, taps, fill and SRAMs
aside). 12d and 12e are given after the ECO stage, the others at the tree
stage.

=====  ========  ======  ========  ========  ======
Trial  Stage     WNS     TNS       Area um2  Cells
=====  ========  ======  ========  ========  ======
12a    tree      -52.6   -3,823    7,714.3   51,961
12b    tree      -48.5   -4,280    7,685.3   51,807
12c    tree      -52.6   -3,823    7,714.3   51,961
12d    ECO       +49.5   0         7,765.1   52,060
12e    ECO       +36.8   0         7,720.4   51,847
12f    tree      +19.8   0         7,904.9   54,478
=====  ========  ======  ========  ========  ======

The run table had named 12e's change as "12d, placement price default", on
the tree of LVT buffers. Its figures are those of the trial above, on the
SLVT tree, and the run table now names it so. The same setting on 12d was
built as well and gave +23.9 ps after the ECO stage, with A6 at +14.7 ps
and E3 at 66.6 ps at the tree stage.

No useful skew was used, and no stage was left short, so the RTL was not
changed (review finding S4).

4. Result
=========

Sign-off gave SIGNOFF PASS in both configurations, each with 31 checks
passed and 3 not applicable (frozen, antenna, levels), and the figures went
to ``runs/signoff.csv``. The table compares run 12 at both grades with run
10. Slacks, power and drop are sign-off's (run 13's reports, equal to run
12's record in ``runs/signoff.csv``), and the rest comes from the own checks
and reports on the routed database. The stage check and the SRAM gate report
judge the layout at 909 ps only, so they were not run at 1.0 ns.

====================================  ==================  ==================  ==================
Figure                                Run 10,             Run 12,             Run 12,
                                      1.0 GHz             1.0 GHz             1.1 GHz
====================================  ==================  ==================  ==================
Setup, func, SS                       +37.6 ps            +142.1 ps           +51.1 ps
Setup, func, FF                       +310.9 ps           +355.8 ps           +264.8 ps
Setup, shift, SS                      +818.4 ps           +824.5 ps           +733.5 ps
Hold, both modes, SS                  +17.9 ps            +19.2 ps            +19.2 ps
Hold, both modes, TT                  +9.3 ps             +10.5 ps            +10.5 ps
Hold, both modes, FF                  +3.9 ps             +2.5 ps             +2.5 ps
Power at TT on the workload           41.80 mW            42.53 mW            43.60 mW
Static drop, VDD / VSS                0.88 / 0.89%        0.88 / 0.89%        0.96 / 0.90%
Workload time                         28,903.7 ns         28,903.7 ns         26,343.7 ns
Placed cells                          51,359              52,012              52,012
Cell area                             7,649.7 um2         7,753.8 um2         7,753.8 um2
Utilization                           56.07%              56.34%              56.34%
SLVT share of routed cells            10.1%               27.1%               27.1%
Stage slack, routed                   32.0 to 226.7 ps    not run             55.9 to 144.2 ps
Stage slack spread                    194.6 ps            not run             88.4 ps
Clock insertion of clk, SS            207.6 to 266.2 ps   231.2 to 290.4 ps   same layout
SRAM pins against register mean, SS   -6.9 to +1.1 ps     -8.6 to -1.4 ps     same layout
SRAM pins against register mean, FF   -8.8 to -0.2 ps     -11.8 to -5.9 ps    same layout
G buffer ``ce`` setup, SS             +106.3 ps           not run             +121.8 ps
Hold buffers                          480                 360                 360
of them on SRAM write data            90                  19                  19
Clock tree buffers                    512                 517                 517
====================================  ==================  ==================  ==================

The workload time at 1.1 GHz is 0.9114 of that at 1.0 GHz. The difference
of 2,560.0 ns is 9.1% of 28,131.9 ns, the part of the workload on the core
clock at 1.0 GHz, and the other 771.8 ns are APB configuration on ``pclk``,
which does not scale (review finding S2).

The input port paths at 0.909 ns (review finding S6), from ``make
port_paths`` on the routed database at SS, are given in the next table.

==========  ===========  ===============  =========================================
Port        Slack        From             To
==========  ===========  ===============  =========================================
h_valid     +124.1 ps    h_valid          ``u_h_port.g_entry[0].u_gate.u_icg/ENA``
h_data      +118.0 ps    h_data[114]      ``u_h_port.u_block_gate.u_icg/ENA``
rx_valid    +137.6 ps    rx_valid         ``u_apply.in_flight[1]``
rx_data     +129.4 ps    rx_data[56]      ``u_apply.port_data[56]``
rx_block    +223.2 ps    rx_block[4]      ``u_apply.port_block[4]``
==========  ===========  ===============  =========================================

5. Left out
===========

The trials were judged on the flow's own timing and the stage check, and
none went through sign-off. The stage table of each trial is that of the
tree stage, where the clock tree is built but the wires are estimated. The
hold trace compares the worst path into each SRAM under each source of
parasitics, which need not be the same path. The trials of section 2 were
built on the flow of release 1.1 at 1.0 ns, not on that of release 1.2. The
DRC deck checks a draw of windows, the SRAM is a black box in DRC and LVS,
and power, drop and every path to or from an SRAM rest on the SRAM's
typical-only view and are estimates.
