..
   ===========================================================================
   r03_signoff.rst : second full sign-off run on the routed design
   ===========================================================================

===================================
Run 3: routed design, full sign-off
===================================

1. Run
======

Run 3 rebuilt the design from synthesis to GDS after two changes to run 2:
the M5 to M8 via stacks of the grid keep four rows of cuts, and the sign-off
configuration declares the scan insertion, the unread input bits and the two
crossing schemes. The bench section held all twelve runs. The RTL was that of
the commit "RTL: full design at LANES = 3". The complete sign-off command ran
with 14 cores in 18 minutes and wrote its figures to the recorded table of
sign-off figures.

2. Result
=========

The verdict was SIGNOFF FAIL with 27 checks passed and one failed, the
mutants. The main lines of the report were these::

   setup/func/SS    0.037339 ns  h_data[114] to u_h_port.u_block_gate.u_icg/ENA
   setup/func/FF    0.28564 ns
   hold/func/SS     0.027118 ns
   hold/func/FF     0.007066 ns  g_wr_data[11] to g_bank[0].u_ram/wd_in[11]
   setup/shift/SS   0.82478 ns
   hold/shift/FF    0.007066 ns
   drop/VDD         1.6141 % (at most 3), 11.3 mV at u_h_buffer.g_bank[1]
   drop/VSS         1.5221 % (at most 3), 10.7 mV at u_h_buffer.g_bank[0]
   power            70.29 mW on test=workload, func, TT
   routing          0 violations, 0 of 59970 signal nets open
   lvs              0 shorts, 0 of 59972 nets open
   drc              ran 258 rules; 31101 markers in 13 rules that stock
                    blocks break too, none beyond them
   coverage         lines 99.444 %, branches 99.19 %
   mutants/all      80 % (at least 85), 24 of 30 caught
   mutants/control  90 % (at least 70), 18 of 20 caught

The table compares the two runs.

=====================  ==========  ==========
Figure                 Run 2       Run 3
=====================  ==========  ==========
Setup slack, SS        +46.5 ps    +37.3 ps
Hold slack, FF         +8.8 ps     +7.1 ps
Utilization            55.45%      55.18%
Placed cells           56,018      54,775
DRC beyond stock       147         0
IR drop, VDD / VSS     1.72/0.70%  1.61/1.52%
Power                  70.57 mW    70.29 mW
Mutants, all           19 of 30    24 of 30
Checks failed          8           1
=====================  ==========  ==========

The VSS drop rose because the stacks now carry fewer cuts between the M5
straps and the M8 mesh. Both rails stay under half of the limit.

3. Own checks
=============

The routed stage check read the extracted parasitics and the built tree at
the slow corner. Every stage of the filter and apply datapaths has positive
slack, from 28.1 ps (E9, reciprocal into the lane's B register) to 215.9 ps
(E6, normalization), a spread of 187.8 ps against the 250 ps allowed. The
slack of each stage in ps is listed below.

=====  =====  =====  =====  =====  =====  =====  =====
E1     E2     E3     E4     E5     E6     E7     E8
193.6  46.0   34.1   66.2   110.5  215.9  165.2  48.7
E9     E10    A1     A2     A3     A4     A5     A6
28.1   131.8  109.1  164.5  141.8  189.0  97.2   41.6
=====  =====  =====  =====  =====  =====  =====  =====

The routed floorplan check passed 16 of 16 items: utilization 55.2% with
fill left out, 54,775 placed cells, SLVT 9.6% of cells, ten SRAMs in the row,
pins on their edges, signals on M2 to M7, supply pins on M9, and 16 chains
holding all 7,379 scan flip-flops. The scan shift simulation shifted every
chain at 10 ns with the expected length and polarity. The four-state reset
simulation passed on the RTL and on the routed netlist. The Liberty models
at SS and FF agreed with flat timing within 0.64 ps over 1,900 arcs each.

4. Misses and next steps
========================

The six surviving mutants get directed checks in the bench: the output
buffer's skid load under backpressure, a slicer threshold on the negative
side, the non-zero-row flag of the saturated-reciprocal counter, and a
single-cycle APB reset pulse. The hold of engine writes while a vector reads
cannot be reached from the ports with this engine schedule, because two
estimates of one block write their rows at least 50 cycles apart. The stage
windows of the placed design are missed by up to 51 ps while the routed
stage slack meets requirement 6, which the pending list records.

The deck ran on 85 of the 425 windows of the die. The SRAM is a black box
with its LEF pins in DRC and LVS, and power, drop and SRAM timing rest on
its typical-only view, so they are estimates.
