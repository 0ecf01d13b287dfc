..
   ===========================================================================
   r04_signoff_pass.rst : placement margin, mutant checks, full sign-off pass
   ===========================================================================

=======================================
Run 4: routed design, sign-off passed
=======================================

1. Changes
==========

Run 4 follows run 3 with two changes. Placement repair keeps 80 ps of setup
in hand, because run 3's placed design held ten of its sixteen datapath
stages above the upper bound of their windows (E3 at 900.9 ps against
850 ps), and the bench has directed checks for the mutants that survived
run 3. The RTL is unchanged (commit 4f120df). The design was rebuilt from
synthesis to GDS, the hand-off views were written again, and the complete
sign-off command ran with 14 cores in 18 minutes and recorded its figures.

2. Result
=========

The verdict was SIGNOFF PASS with 29 checks passed and 5 not applicable
(frozen, antenna, levels, faults, record). The main lines of the report were
these::

   setup/func/SS    0.043648 ns  g_lane[0].a_q[1] to g_lane[0].product_qq[23]
   setup/func/FF    0.311065 ns
   hold/func/SS     0.028025 ns
   hold/func/FF     0.004356 ns  g_wr_data[34] to g_bank[4].u_ram/wd_in[34]
   setup/shift/SS   0.8207 ns
   hold/shift/FF    0.004356 ns
   drop/VDD         1.6906 % (at most 3), 11.8 mV at clkbuf_8_0__f_clk
   drop/VSS         1.5224 % (at most 3), 10.7 mV at u_h_buffer.g_bank[0]
   power            70.35 mW on test=workload, func, TT
   mutants/all      93.333 % (at least 85), 28 of 30 caught
   mutants/control  95 % (at least 70), 19 of 20 caught
   coverage         lines 99.444 %, branches 99.19 %
   rebuilt          3 of 3 items passed

The table compares runs 3 and 4.

=======================  ==========  ==========
Figure                   Run 3       Run 4
=======================  ==========  ==========
Setup slack, SS          +37.3 ps    +43.6 ps
Hold slack, FF           +7.1 ps     +4.4 ps
Placed stage slack       44 to 209   101 to 251
Placed stages in window  6 of 16     16 of 16
Routed stage slack       28 to 216   35.5 to 208.7
Utilization              55.18%      55.21%
Placed cells             54,775      54,935
SLVT share               9.6%        8.1%
IR drop, VDD / VSS       1.61/1.52%  1.69/1.52%
Power                    70.29 mW    70.35 mW
Mutants, all             24 of 30    28 of 30
Checks failed            1           0
=======================  ==========  ==========

3. Own checks
=============

Every own check passed on the routed design of run 4. The stage check read
the extracted parasitics and the built tree at the slow corner: every stage
has positive slack, from 35.5 ps to 208.7 ps, a spread of 173.2 ps against
the 250 ps allowed. The core clock reaches its register clock pins in 211.8
to 274.8 ps and pclk in 79.7 to 98.6 ps. The routed floorplan check passed
16 of 16 items (utilization 55.2% with fill left out, 54,935 placed cells,
SLVT 8.1%). The scan shift simulation shifted all 16 chains (7,379
flip-flops) at 10 ns, the four-state reset simulation passed on the RTL and
on the routed netlist, and the Liberty models agreed with flat timing at SS
and FF over 1,900 arcs each within the tolerance of 5 ps or 2%.

4. Not met or not checked
=========================

On the synthesized netlist four stages lie above 850 ps (E3 864.3, E5 851.8,
E8 862.4 and A6 868.5 ps), with wires estimated by synthesis. The placed and
routed designs meet their windows and the stage balance, and the pending list
keeps the synthesized figure. Mutants 21 (a write enable of the H buffer on a
command without a write) and 27 (the reset of the read hold) survive; neither
can change an output that the ports show, since a rollback never meets a full
buffer and no row of a block is written within seven cycles of a read with
this engine schedule. The deck ran on 85 of the 425 windows of the die. The
SRAM is a black box with its LEF pins in DRC and LVS, and power, drop and SRAM
timing rest on its typical-only view, so they are estimates.
