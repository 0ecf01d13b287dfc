..
   ===========================================================================
   r09_power.rst : where the power of release 1.0 goes
   ===========================================================================

=============================================
Run 9: power of the release 1.0 database
=============================================

1. Run
======

Run 9 changes no design file. It reads the power of the release 1.0 layout
before the first change after release. The design was rebuilt from an empty
build folder on commit 8997998, which differs from the release commit 853593e
only by the locked limits, and the sign-off command ran its power check
alone on it (``signoff run signoff/fuzhou_mmse.toml --only power``). The
rebuilt layout is that of the release: the same run of ``make signoff`` on
this commit reproduced every figure of the release table (setup +41.9 ps,
hold +4.5 ps at FF, 70.19 mW, 39,893 um2, 56.01%, 51,362 cells) and failed
only the new goal on power. The group totals and the per-instance table of
the power check were then read by ``scripts/power_groups.tcl``, which also
sorts the instances by unit and kind of cell.

2. Groups
=========

The power check gives 70.193 mW at TT on the workload run of the bench
(28.9 us). Its groups are these (mW)::

   power_mw                70.193      internal_power_mw     33.603
   macro_power_mw          58.284      switching_power_mw     5.217
   clock_power_mw           2.449      leakage_power_mw       1.372
   sequential_power_mw      3.932
   combinational_power_mw   5.528

The macro group holds two parts. The per-instance table carries the power
that the SRAM's Liberty view gives, 28.284 mW for the ten, and sign-off adds
the 3 mW of the specification to each SRAM instance, 30.000 mW for the ten.
The standard cells take the other 11.909 mW.

3. Ten largest consumers
========================

The ten largest instances are the ten SRAMs. Figures in mW:

==========  =======  ========  =========  =======
SRAM        Total    Internal  Switching  Leakage
==========  =======  ========  =========  =======
G0          2.844    2.693     0.021      0.129
G4          2.838    2.693     0.016      0.129
G3          2.837    2.693     0.014      0.129
G2          2.834    2.694     0.011      0.129
G1          2.833    2.694     0.011      0.129
H0          2.820    2.690     0.001      0.129
H1          2.820    2.690     0.001      0.129
H3          2.820    2.690     0.001      0.129
H2          2.820    2.690     0.001      0.129
H4          2.819    2.690     0.000      0.129
==========  =======  ========  =========  =======

The next largest single cells are leaf clock buffers at 0.022 mW each. By
unit, the G buffer takes 14.21 mW and the H buffer 14.18 mW (almost all of it
their SRAMs), the filter engine 3.99 mW (registers 1.36, logic 2.58), the
apply unit 2.47 mW, the clock tree 2.38 mW in 542 buffers, the sequencer
1.65 mW (1.647 mW of it in its 1,461 registers), the top-level repair logic
1.21 mW, the H port 0.05 mW and the APB registers 0.04 mW.

4. The SRAM clock pins
======================

The SRAM's Liberty view charges 1.345 pJ on each rising and each falling
edge of its clock pin, with no condition on the chip enable, and 0.013 pJ on
each edge of an address, enable or data input. At 1 GHz the clock pin alone
gives 2.690 mW for each SRAM, which is the whole internal power of every H
SRAM and all but 0.003 to 0.004 mW of that of a G SRAM. The clock pins of
the ten SRAMs thus take 26.90 mW of the 28.28 mW of SRAM Liberty power; the
leakage takes 1.29 mW and the rest 0.09 mW. This confirms the figure of the
plan (26.9 mW). The accesses themselves add almost nothing, so the SRAM
power follows the number of clock edges that reach the pins, and each SRAM
is accessed in a small share of the cycles.

5. Register groups
==================

The activity file of the same power check gives the toggles of every pin.
Four groups of the sequencer run on the ungated clock: the mode of each
block (546 flip-flops, 0.640 mW), the high and low bits of the pending count
of each block (273 each, 0.343 and 0.321 mW) and the written flag of each
block (273, 0.320 mW). Their outputs change about once in 60,000 cycles (a
flip-flop of these groups toggles 0 to 1 times in the whole run), so their
1.62 mW buys nothing. Every other register group of the core is behind a
clock gate that opens when the group loads: the registers of the filter
engine change their outputs in 28% of the cycles in which they are clocked
and those of the apply unit in 42%, and the H port's registers take 0.05 mW
in all.
