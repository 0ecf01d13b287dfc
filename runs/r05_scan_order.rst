..
   ===========================================================================
   r05_scan_order.rst : chains by leaf clock net, outline for 56%, failed
   ===========================================================================

==========================================================
Run 5: scan chains by leaf clock net, sign-off failed
==========================================================

1. Cause of the hold buffers
============================

Run 4 left 3,877 hold buffers in the routed design, counted again on a
rebuild of its commit. Each buffer was classed by what it drives: 3,040 fed
scan inputs (SI) alone, 176 SRAM write data, 131 functional data inputs and
the rest other buffers of a string. The worst shift hold paths at FF, read
after the tree and before hold repair, had a common shape. The launching and
capturing flip-flops were neighbours in a chain but hung on different leaf
nets, often behind different clock gates, and the capture clock came 30 ps
later than the launch clock. With 29.5 ps of clock-to-output delay against
10 ps of uncertainty and 6.7 ps of hold time, such a path misses by 14 ps::

   launch  u_filter_engine.g_lane[2].u_lane.b_i[8]/CLK     140.0 ps (u_b_gate)
   capture u_filter_engine.g_lane[2].u_lane.a_i[2]/CLK     170.5 ps (u_operand_gate)
   data arrival 169.6 ps, required 183.3 ps, slack -13.7 ps

Over all 7,379 scan inputs, the 2,297 connections between flip-flops on one
leaf net met hold with at least 10 ps, and every one of the 1,050 connections
under 5 ps joined different leaf nets. The chains had been stitched after
global placement, before the tree existed, and 69% of their connections
crossed leaf nets. The hold margin (5 ps) and the don't-use list mattered
less: the pattern ``*xp*`` barred the kit's hold delay cells, so repair used
strings of BUFx2, and the layout tool padded every end that met the margin
narrowly.

2. Changes
==========

Once the tree is built, each chain keeps its flip-flops and ports and is
ordered by leaf clock net. The hold delay cells HB1xp67 to HB4xp67 are freed
for hold repair alone. Hold repair is limited to the ends that miss the
margin. The trials on the run 4 outline gave the next counts of hold buffers
on the routed design.

========================================  ============
Flow                                      Hold buffers
========================================  ============
Run 4 (chains in placement order)         3,877
Chains by leaf clock net                  1,307
and hold delay cells freed                1,119
and repair of missing ends alone          341
========================================  ============

A sign-off timing run on the last trial failed hold at FF by 0.7 ps on
``u_g_buffer.g_bank[1].u_ram/wd_in[4]``, an SRAM write data pin that the
flow's own timing had at +5 ps. The SRAM clock pins now carry 6 ps more hold
uncertainty in the layout constraints alone. In the same change scan_en is
timed in the shift mode, and the outline was made again for 56% of the new
routed area (run 6 record).

3. Result
=========

Run 5 of the complete sign-off command failed on the routed netlist::

   equiv    fail registers: 113 of 7379 registers' next states differ from
            the synthesised netlist: u_apply.eq_data[136] ... and 108 more
   rtl      fail registers: 36 of 7391 registers' next states differ from the RTL
   gatesim  fail final/test=workload: BENCH FAIL: 2076 mismatches
   power, ir  the workload fails on the final netlist

The placed netlist was still proved equal to the RTL. The cause lay in the
new chain order. The last flip-flop of a chain reached its scan_out port
through repair inverters, and the first of them also drove logic (for chain
10, ``u_apply.second_half[0][6]`` through ``u_apply._10216_``, which feeds the
sum and slice stage). The order step moved that shared inverter's input to
the new last flip-flop, and so changed the logic. It now moves only the
buffers and inverters that serve the scan_out port alone. The routed netlist
of the fixed flow was proved equal to the RTL before run 6.

Everything else of run 5 passed, including timing in both modes at every
corner, DRC, LVS, the goals (die area 39,893 um2 against 40,450) and the eight
planted faults of the own checks.
