..
   ===========================================================================
   r10_sram_clock_gates.rst : release 1.1 layout with gated SRAM clocks
   ===========================================================================

==================================================
Run 10: SRAM clock gates, sign-off passed at 41.8 mW
==================================================

1. Run
======

Run 10 is the layout of release 1.1. The design was built from synthesis
to GDS at 8 threads with the flow of commit 152da82, the hand-off views were
written, and the complete sign-off command ran with ``--record`` on 14 cores
and wrote the new figures to ``runs/signoff.csv``. The own checks then ran
on the same build. Against release 1.0 (run 8) it carries these changes, each
in a commit of its own:

- Each SRAM wrapper gates its SRAM's clock with an ICGx4, enabled by ``ce``,
  with ``scan_en`` as the test enable (ecc9154). The reason is the power
  report of run 9.
- The floorplan places each gate in the channel row beside its SRAM's clock
  pin and fixes it; the floorplan check finds it there (faf729d).
- Every signal pin keeps its position of the release 1.0 abstract (ab8d642).
- The port buffers are kept as placed, and the tree builder leaves the ten
  SRAM clock nets to their gates (2ed3039).
- Placement repair bounds the three stages whose window ends at 800 ps
  (643d725, adc4b1c).
- The sequencer's per-block state runs on two clock gates (a52385b).

2. Trials
=========

Each change of the flow answers a fault that a trial on the way showed.
The trials were layouts or single stages of the same flow, and none went
through the complete sign-off, so they have no record of their own.

- With the SRAM gates alone and the flow of release 1.0, sign-off's power
  check gave 44.46 mW, but three checks failed: the port buffer of
  ``h_valid`` had been removed by placement repair, and hold repair in the
  ECO stage had turned two port buffers into delay cells, which left a slew
  of 323.5 ps at H port data registers (limit 320 ps) and, after routing, a
  hold miss of 7.3 ps at FF from ``scan_in[4]``. The port buffers are now
  don't-touch, and the delay goes behind them.
- With the gates in the netlist the pin placer, which makes a trial
  placement, moved 463 of the 517 signal pins and put ``clk`` 67 um further
  west. The pins now keep their release 1.0 positions.
- The tree builder put a BUFx12f behind every SRAM gate, although the gated
  net has one load, and balanced the registers to that branch: latency 304.5
  to 316.7 ps at SS. With the ten nets don't-touch the gate drives its SRAM
  alone and the latency is 260.9 to 275.3 ps (the tree's own figures at the
  clock tree stage). A limit of 40 um on the span of a sink cluster was also
  tried and gave 289.6 to 302.6 ps, so it was left out.
- The same flow with and without the sequencer's gates gave 44.18 and
  41.69 mW on sign-off's power check (section 4).
- The placed design of the first complete layout had stage A4 at 832.4 ps,
  over its window of 600 to 800 ps, and the faults check found the clean
  placed design failing the stage check. A bound on the three stages that
  end at 800 ps, repaired in a second pass, brought A4 to 685.8 ps but sized
  every cell again and took E6 to 520.9 ps, under its window of 650 to
  850 ps. With the second pass narrowed to the failing paths (12 cells), all
  16 stages lie inside their windows.
- In the first complete sign-off of the gated design, the planted fault
  ``cut_chain`` was caught, but its message was cut off by the 20 lines that
  the simulation recipe printed; it prints 60 now.

3. Result
=========

The sign-off command gave SIGNOFF PASS with 30 checks passed and 4 not
applicable (frozen, antenna, levels, and record, which wrote the figures
instead of comparing them). The goal on power of at most 50 mW is met with
41.80 mW. The table compares run 8 (release 1.0) with run 10. Slacks are
sign-off's; the stage slack, SRAM clock arrival and hold buffers come from
the own checks and reports on each routed database (``make check_stages_routed``,
``make ram_gates``, ``make hold_buffers``). Run 8's slacks at FF and its
hold at SS were read from sign-off's slack check on the rebuilt release
database (``--only slack``), which gave its four recorded slacks again.

==========================================  ==================  ==================
Figure                                      Run 8               Run 10
==========================================  ==================  ==================
Power at TT on the workload                 70.19 mW            41.80 mW
of it SRAMs by their Liberty view           28.28 mW            2.50 mW
of it SRAMs, 3 mW added by sign-off         30.00 mW            30.00 mW
of it clock network                         2.45 mW             1.47 mW
of it registers                             3.93 mW             2.34 mW
of it logic                                 5.53 mW             5.48 mW
Static drop, VDD                            1.61%               0.88%
Static drop, VSS                            1.56%               0.89%
Placed cells                                51,362              51,359
Cell area                                   7,624.8 um2         7,649.7 um2
Utilization                                 56.01%              56.07%
Die                                         39,893 um2          39,893 um2
Setup, func, SS                             +41.9 ps            +37.6 ps
Setup, func, FF                             +335.1 ps           +310.9 ps
Hold, func, SS                              +16.5 ps            +17.9 ps
Hold, func, FF                              +4.5 ps             +3.9 ps
Setup, shift, SS                            +778.1 ps           +818.4 ps
Setup, shift, FF                            +890.3 ps           +910.6 ps
Hold, shift, SS                             +16.5 ps            +17.9 ps
Hold, shift, FF                             +4.5 ps             +3.9 ps
Stage slack, routed                         35.2 to 216.2 ps    32.0 to 226.7 ps
Stage slack spread                          181.0 ps            194.6 ps
SRAM pins against register mean, SS         -7.3 to -0.8 ps     -6.9 to +1.1 ps
SRAM pins against register mean, FF         -6.5 to -0.3 ps     -8.8 to -0.2 ps
SRAM pin arrival, SS                        215.5 to 222.1 ps   229.4 to 237.4 ps
SRAM pin arrival, FF                        125.1 to 131.3 ps   131.9 to 140.6 ps
Hold buffers                                402                 480
of them on SRAM write data                  51                  90
Clock gates                                 96                  108
Clock tree buffers                          542                 512
==========================================  ==================  ==================

The SRAMs' Liberty power fell from 2.82 to 2.84 mW each to 0.32 to 0.33 mW
for a G SRAM and 0.14 to 0.18 mW for an H SRAM, of which 0.129 mW is
leakage: the clock pins now toggle only in the cycles after an access. The
3 mW per SRAM that sign-off adds is unchanged and is now 72% of the power.
The static drop roughly halved, because the drop analysis takes the SRAMs'
power from the same run (section 14.4 of the specification). The remaining
power is work that the function needs (run 9, section 5): the filter
engine 3.98 mW, the apply unit 2.41 mW, the clock tree 1.40 mW, the top-level
repair logic 1.25 mW, the SRAMs and the rest.

4. Power by change
==================

The two RTL changes were measured in turn through the whole flow and
sign-off's power check: the SRAM gates with the flow changes of this run
but without the placement bounds, then the sequencer's gates on top.

===============================================  ==========  ==========
Change                                           Power       Gain
===============================================  ==========  ==========
Release 1.0 (run 9)                              70.19 mW
SRAM clock gates, flow changes                   44.18 mW    26.01 mW
and the sequencer's per-block state on gates     41.69 mW    2.49 mW
Run 10, with the flow changes after both         41.80 mW
===============================================  ==========  ==========

The sequencer fell from 1.651 to 0.058 mW and the clock tree from 2.220 to
1.285 mW with its gates. The layouts differ, and the engine and apply unit
moved by up to 0.1 mW between them. No other register group or datapath
showed waste that a gate could recover: the largest ungated groups with
little output activity are the H buffer's pointers and the H port's event
registers, 0.08 mW in all, less than what their gates would cost and
change.

5. SRAM clocks
==============

The SRAM clock report of the clock tree stage (``cts/ram_clock.txt``)
gives each SRAM pin's arrival against the mean of the register clock pins,
on the placed design with the tree's wires estimated. Run 8 against run 10,
in ps:

=====  =========  ==========  =========  ==========
SRAM   Run 8, SS  Run 10, SS  Run 8, FF  Run 10, FF
=====  =========  ==========  =========  ==========
H0     +7.7       +1.4        +4.5       -0.2
H1     +7.5       +0.6        +4.4       -0.9
H2     -1.7       +7.2        -2.5       +5.3
H3     -2.1       +7.0        -2.8       +5.3
H4     +7.4       +5.2        +6.4       +0.8
G0     +7.1       +4.5        +6.2       +0.1
G1     +11.4      -1.3        +10.3      -5.4
G2     +11.2      -2.6        +10.2      -6.6
G3     +4.9       +4.2        +3.4       -0.3
G4     +4.6       +4.0        +3.1       -0.4
=====  =========  ==========  =========  ==========

The mean there lies at 244.2 and 148.2 ps in run 8 and at 260.1 and
159.4 ps in run 10. The gates take 57.0 to 59.9 ps at SS and 29.1 to
31.2 ps at FF at that stage. On the routed designs with extracted
parasitics the pins lie as the specification gives them (section 14.6.1):
within -8.8 and +1.1 ps of the register mean in run 10, against -7.3 and
-0.3 ps in run 8, and 7.5 to 21.6 ps later at SS in absolute terms, because
the whole tree is later (clk insertion 207.6 to 266.2 ps at SS against
196.5 to 252.8 ps).

The worst ``ce`` slack at the gates' enables is +106.3 ps in the G buffer
and +285.0 ps in the H buffer at SS, and the worst enable hold +153.9 ps
and +106.8 ps at FF.

Hold buffers on SRAM inputs were counted by ``make hold_buffers`` on each
routed database: 90 on write data and one on an address in run 10, against
51 on write data in run 8, which equals run 6's record. The clock tree stage
put 18 of them in (19 in run 8), and the ECO stage on the extracted
parasitics 72 (32 in run 8); 48 serve H0 and H1 and 22 G0 and G1. The
SRAM pins keep their place against the register mean, and none of the
write buses is filled, but the count rose, and its cause was not traced
further.

6. Own checks
=============

On the routed design of run 10: the routed stage check passed 16 of 16
(stage slack 32.0 to 226.7 ps, spread 194.6 ps), the routed floorplan check
17 of 17 (with the new check on the SRAM gates; utilization 56.1%, 51,359
placed cells, SLVT 10.1%), and the placed floorplan and stage checks in the
faults check's clean runs. The planted faults were caught, 9 of 9, among
them ``moved_ram_gate``. The scan, reset, view and constraint view checks
are given in the release record of run 11.

7. Left out
===========

The rise in hold buffers on SRAM write data (section 5) was not traced to
its cause. The tree's insertion delay rose by 11.1 to 13.4 ps at SS; the
timing models carry it, and the abstract is unchanged. The DRC deck checks a draw of
windows in each run, and the SRAM is a black box in DRC and LVS, as in
run 8. Power, drop and every path to or from an SRAM rest on the SRAM's
typical-only view and are estimates.
