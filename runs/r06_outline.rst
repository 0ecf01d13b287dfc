..
   ===========================================================================
   r06_outline.rst : outline for 56%, scan_en timed, sign-off passed
   ===========================================================================

==================================================
Run 6: outline for 56%, sign-off passed
==================================================

1. Changes
==========

Run 6 follows run 5 with the chain order step fixed (run 5 record). The RTL
is unchanged (commit 4f120df), and the flow, constraints and checks are those
of commit 3d3c3d1. The design was rebuilt from synthesis to GDS at 8 threads,
the views were written again, and the complete sign-off command ran with 14
cores in 21 minutes and recorded its figures in ``runs/signoff.csv``.

The outline was derived from the routed area of the flow with the new hold
repair: 7,629.6 um2 of cells, 185 um2 of taps and 14,044.8 um2 of SRAMs, so
21,860 um2, which at 56% needs a core of 39,036 um2. At 1.5:1 for the die
and in whole rows and sites, the core is 4,490 sites by 596 rows (242.46 x
160.92 um) and the die 244.62 x 163.08 um, 39,893 um2 against the goal of
40,450 um2. On that outline the sum and slice stage (A6) sat at 851.9 ps on
the placed design with 80 ps of placement margin, above its window of 850 ps,
so placement repair now keeps 100 ps.

scan_en is free in the shift mode, so its tree of 340 buffers to the 7,379
scan enables and 96 clock gate test enables is timed against the shift clock
and its 3 ns port budget. The crossing bounds of that mode start at
registers, so the enable of the pclk chain is timed as a plain shift path.

2. Result
=========

The verdict was SIGNOFF PASS with 30 checks passed and 4 not applicable
(frozen, antenna, levels, record). The main lines of the report were these::

   setup/func/SS    0.041913 ns  g_lane[0].a_q[2] to g_lane[0].product_qi[26]
   setup/func/FF    0.33505 ns
   hold/func/SS     0.016519 ns
   hold/func/FF     0.004459 ns  g_context[1].g_column[0].h_value[17] to
                                 g_context[0].g_column[2].d_value[8]/SI
   setup/shift/SS   0.77809 ns
   hold/shift/FF    0.004459 ns
   drop/VDD         1.6054 % (at most 3), 11.2 mV at u_h_buffer.g_bank[2]
   drop/VSS         1.5584 % (at most 3), 10.9 mV at u_g_buffer.g_bank[3]
   power            70.19 mW on test=workload, func, TT
   die_area_um2     39893 (at most 40450)
   faults           8 of 8 items passed
   mutants/all      93.333 % (at least 85), 28 of 30 caught

The scan_en paths were read in a session on sign-off's routed database and
parasitics with the shift constraints, at SS and at FF. Their worst setup
slack is +6,539 ps (``u_apb_regs.u_read_gate`` test enable, SS) against a
required time of about 10 ns, their worst hold slack +39.8 ps at FF, and the
worst transition on the tree 149.8 ps at SS (limit 320 ps).

The table compares run 4 with run 6. Hold buffers are the instances that hold
repair added, counted in the routed netlist of each run's flow.

==========================  =============  =============
Figure                      Run 4          Run 6
==========================  =============  =============
Hold buffers                3,877          402
of them on scan inputs      3,040          120
Placed cells                54,935         51,362
Cell area (um2)             7,907.3        7,624.8
Die (um2)                   40,983         39,893
Utilization                 55.21%         56.01%
Power at TT                 70.35 mW       70.19 mW
Hold slack, FF, func        +4.4 ps        +4.5 ps
Hold slack, FF, shift       +4.4 ps        +4.5 ps
Setup slack, SS, func       +43.6 ps       +41.9 ps
Setup slack, SS, shift      +820.7 ps      +778.1 ps
Timed endpoints, func       32,684         40,159
Routed stage slack          35.5 to 208.7  35.2 to 216.2
IR drop, VDD / VSS          1.69/1.52%     1.61/1.56%
==========================  =============  =============

The count of timed endpoints grew because the scan enables are now timed.
Of the 402 hold buffers of run 6, 120 drive scan inputs alone, 51 SRAM write
data, 111 functional data inputs, 76 other cells and 44 further hold buffers
of a string.

3. Own checks
=============

Every own check passed on the routed design of run 6. The routed stage slack
runs from 35.2 ps (E3) to 216.2 ps (E6), a spread of 181.0 ps against the
250 ps allowed. clk reaches its register clock pins in 196.5 to 252.8 ps and
pclk in 78.2 to 98.6 ps at SS. The routed floorplan check passed 16 of 16
items (utilization 56.0%, 51,362 placed cells). The scan shift simulation
shifted all 16 chains (7,379 flip-flops) at 10 ns, the four-state reset
simulation passed on the RTL and the routed netlist, the Liberty models
agreed with flat timing within 0.87 ps over 1,900 arcs at each corner, and
the written constraint views timed the design as the source constraints do
within 0.5 ps at every endpoint of both modes and both corners.

4. Not met or not checked
=========================

The synthesized netlist still holds four stages above their windows, which
the specification now treats as a prediction (section 11). Mutants 21 and 27
survive as in run 4. The DRC deck ran its 258 rules on 85 of the 425 windows
of the die, which the command draws, and found no marker beyond the classes
that stock blocks show. The SRAM is a black box with its LEF pins in DRC and
LVS, and power, drop and the SRAM timing rest on its typical-only view, so
they are estimates.
