..
   ===========================================================================
   r02_first_signoff.rst : first routed design and full sign-off run
   ===========================================================================

====================================
Run 2: first routed design, sign-off
====================================

1. Run
======

The RTL of LANES = 3 was taken from synthesis through the clock tree,
routing and the ECO stage to GDS in about 1.5 minutes on 8 threads, and the
complete sign-off command was run on the result with 4 cores (49 minutes).
At that time the bench section of the design's JSON held the workload run
alone, and the sign-off configuration had no scan insertion, no list of
unread inputs and one crossing entry for the whole APB register unit.

2. Flow figures
===============

The flow's own figures at each stage are given below (slow corner setup of
the core clock, hold at the slow and fast corners, in ps).

============  ==========  =======  =======  ==========================================
Stage         SS setup    SS hold  FF hold  Other
============  ==========  =======  =======  ==========================================
place_repair  +37.4                         54.4%, 50,393 cells
cts           +25.2       +18.8    +5.7     55.1%, 54,326 cells, 3,382 hold buffers
global route  +17.2       +10.5    -8.1     overflow 466 tracks, then 0
detail route  +37.2       +8.8     -3.7     0 router violations
eco           +37.2       +28.5    +8.9     55.45%, 56,018 cells, 5,074 hold buffers
============  ==========  =======  =======  ==========================================

About 78% of the hold buffers feed scan inputs, which is the price of meeting
hold in the shift mode with the same tree.

3. Sign-off
===========

Timing, clocks, electrical rules, routing, placement, the grid, power, the
static drop, LVS, gate simulation and coverage passed. The main figures were
as follows::

   setup/func/SS    0.046511 ns  g_lane[2].a_q[2] to g_lane[2].product_qq[22]
   hold/func/FF     0.008831 ns  sequencer.written[134] to pending_high[128]/SI
   drop/VDD         1.7187 % (at most 3)
   drop/VSS         0.701 % (at most 3)
   power            70.57 mW on test=workload, func, TT
   lines            96.801 %, branches 92.7 %

The failures and their causes are listed in the next table.

===========  ================================================  =====================================
Check        Sign-off's line                                   Cause and fix
===========  ================================================  =====================================
drc          rule/M6.W.2 fail 147 of 'Max. vertical width of   the M5 to M8 via stacks of the grid
             M6 : 640nm'                                       left M6 pads 1.17 um tall; the stack
                                                               now keeps four rows of cuts (294 nm)
mutants      63.333 % (at least 85), 19 of 30 caught           one bench run only; all twelve runs
                                                               now stand in the design's JSON
equiv, rtl   16 of 213 outputs differ: scan_out[0] ...         scan insertion was not declared; now
                                                               under [[inserted]]
structure    39 unread inputs not listed                       spare bits that the interface
                                                               ignores; now under [[allow]]
crossings    stage 1 of 2 (u_apb_regs.cfg_enable) must feed    the held configuration was judged as
             one flip-flop                                     a synchronizer; now a qualified entry
goals        no figure bench_max_filter_latency                the latency run was not listed
record       no row for fuzhou_mmse                            first run; recorded in run 3
===========  ================================================  =====================================

4. Not checked
==============

The deck ran on 85 of the 425 windows of the die, as the command does for a
die of this size. The SRAM is a black box with its LEF pins in DRC and LVS.
Power and drop rest on the typical-only SRAM model and are estimates.
