..
   ===========================================================================
   r16_portrait.rst : portrait derivative of release 1.4, first layout
   ===========================================================================

===========================================================
Run 16: portrait derivative, sign-off passed at both grades
===========================================================

1. Run
======

Run 16 is the layout of the portrait derivative of release 1.4 (block
specification, section 16). The patched copy of the release 1.3 sources was
synthesized afresh with the base synthesis script and settings, and the
derivative's stages (``make portrait_gds portrait_views``) took it to GDS and
views at 8 threads, with the flow of commit 7eb78b8. The complete sign-off
command then ran with ``--record`` in both derivative configurations side by
side on 7 cores each (``fuzhou_mmse_portrait`` at 1.0 ns,
``fuzhou_mmse_portrait_g1100`` at 0.909 ns), and the own checks and reports
ran on the derivative's database (``make portrait_checks portrait_reports``).

The stages are those of the base, each saving its database. The floorplan,
the pin script, the scan stitch and the clock tree stage are the
derivative's own, and the power grid, scan swap, placement, placement
repair, routing and ECO repair stages source the base's scripts unchanged on
the derivative's build folder. No file that the base or the ECO of release
1.3 reads was changed, and the frozen check (section 6) holds them to that
release.

2. Attempts
===========

Two attempts stopped before this run, each on a check of the flow, and
their causes were fixed in the scripts. Neither changed the outline or the
SRAM rows.

- 16a: the detailed router stopped with DRT-0073, 1,335 SRAM pins without an
  access point, all of the five G buffer SRAMs. Their pins are M4 bars whose
  centre lies 0.060 um above the SRAM's origin in R0 and MY, so they lie on
  M4 tracks only when the SRAM's y is a whole number of M4 pitches
  (0.048 um). The north row was placed flush with the top of the core at
  y = 160.35 um, and now stands at 160.32 um. The south row, in MX and R180
  at y = 1.08 um, had its pins on tracks from the start.
- 16b: the floorplan check failed on the bit order of the south and north
  buses. The pin script had moved each M5 pin that landed in front of an M5
  supply strap to a free track, up to 0.3 um away, past its M7 neighbours.
  The script now leaves the stretches in front of the straps out of the
  span before it spreads a bus, so that a pin moves by one track at most.

3. Placement and global route
=============================

The layout was judged at placement and global route before the detailed
route was taken as the result. The route stage stops before detailed routing
when global routing leaves any overflow or misses setup by more than 20 ps.
The figures at each point are given in the next table, with those of the
base layout of release 1.3 (the routed database of run 12 under the ECO of
run 14) where the same stage exists.

====================================  =========================  =========================
Figure                                Run 16, portrait           Release 1.3 base
====================================  =========================  =========================
Placed utilization                    56.0%                      56%
Setup at SS, placed, with windows     +21.8 ps                   +0.6 ps
Setup at SS, clock tree               +26.4 ps                   +33.7 ps
Setup at SS, global route             +24.9 ps                   +39.4 ps
Overflow after global route           0                          0
Tightest global-route area            97%                        101%
Global-route wire length              578,259 um                 603,801 um
Stage E2 at the clock tree stage      +26.4 ps                   not run
Stage E9 at the clock tree stage      +44.1 ps                   not run
====================================  =========================  =========================

Global routing used at most 16.5% of any layer (M6), and its tightest area,
at (88.9, 143.6 um), lies in the band beside the mouth of the channel
between H1 and H2. The broadcast stages E2 and E9, which carry one operand
to the three lanes, stayed the tightest of the filter engine, as the plan
foresaw for the denser band, but positive by 26.4 and 44.1 ps with the
tree's clocks. The picture (``doc/layout_portrait.png``) shows the strips
west of the rows filled from edge to edge and the band filled to about
x = 145 um, with the east end of the band between H4 and G4 holding only
channel cells.

The port registers stand at their pins. The worst input paths of the routed
design at SS and 0.909 ns (``make portrait_reports``) are these::

   ports: h_valid   setup slack   106.2 ps  from h_valid        to u_h_port.h_ready$_DFF_P_/D
   ports: h_data    setup slack   131.7 ps  from h_data[119]    to u_h_port.column[0]$_DFFE_PP_/D
   ports: rx_valid  setup slack   107.8 ps  from rx_valid       to u_apply.in_flight[1]$_DFF_P_/D
   ports: rx_data   setup slack   177.1 ps  from rx_data[74]    to u_apply.port_data[74]$_DFF_P_/D
   ports: rx_block  setup slack   262.3 ps  from rx_block[3]    to u_apply.port_block[3]$_DFF_P_/D

The same report on release 1.2 (run 12 record) gave +124.1 ps for
``h_valid``, +118.0 ps for ``h_data``, +137.6 ps for ``rx_valid``, +129.4 ps
for ``rx_data`` and +223.2 ps for ``rx_block``, with the pins on the west
edge beside the band. The derivative loses 17.9 ps on ``h_valid``, whose
worst path now ends at the ``h_ready`` register, and 29.8 ps on
``rx_valid``, whose first register is the apply unit's ``in_flight``, in
the band north of the strip, and gains 13.7 to 47.7 ps on ``h_data``, ``rx_data`` and
``rx_block``. The review of the plan quoted +31 ps for ``h_valid``
in release 1.2, a figure that no report of the project shows. The H write,
stage H1 of the derivative's stage table, has +206.5 ps routed.

4. Result
=========

Sign-off gave SIGNOFF PASS in both derivative configurations, each with 29
checks passed and frozen, antenna, levels, faults and record not applicable
(record because the run wrote the figures to ``runs/signoff.csv``, faults
because the derivative lists no planted fault, as for the ECO of release
1.3). The rebuilt check found the committed views in ``views/portrait/``
equal to the built ones. The table compares run 16 with run 14, the layout
of release 1.3. Slacks, power and drop are sign-off's, the rest comes from
the own checks and reports.

====================================  ==================  ==================  ==================  ==================
Figure                                Run 14, 1.0 GHz     Run 16, 1.0 GHz     Run 14, 1.1 GHz     Run 16, 1.1 GHz
====================================  ==================  ==================  ==================  ==================
Setup, func, SS                       +143.8 ps           +130.9 ps           +52.8 ps            +39.9 ps
Setup, func, TT                       +303.8 ps           +299.2 ps           +212.8 ps           +208.2 ps
Setup, func, FF                       +355.1 ps           +351.5 ps           +264.1 ps           +260.5 ps
Setup, shift, SS                      +821.8 ps           +819.7 ps           +730.8 ps           +728.7 ps
Setup, shift, TT                      not recorded        +879.1 ps           not recorded        +788.1 ps
Setup, shift, FF                      not recorded        +911.3 ps           not recorded        +820.3 ps
Hold, both modes, SS                  +18.7 ps            +16.7 ps            +18.7 ps            +16.7 ps
Hold, both modes, TT                  +9.2 ps             +8.8 ps             +9.2 ps             +8.8 ps
Hold, both modes, FF                  +2.4 ps             +4.6 ps             +2.4 ps             +4.6 ps
Power at TT on the workload           42.60 mW            42.09 mW            43.68 mW            43.12 mW
Static drop, VDD / VSS                0.88 / 0.90%        0.85 / 1.09%        0.96 / 0.90%        0.94 / 1.19%
Die                                   244.62 x 163.08 um  163.62 x 245.43 um  same                same
Die area, aspect                      39,893 um2, 1.500   40,157 um2, 1.500   same                same
Utilization                           56.50%              55.97%              same                same
Placed cells                          52,587              52,428              same                same
Synthesized cells                     47,623              47,652              same                same
Cell area                             7,817.5 um2         7,770.6 um2         same                same
SLVT share of routed cells            27.1%               15.3%               same                same
Wire length (sign-off)                492,592 um          465,378 um          492,592 um          465,378 um
Stage slack, routed, 909 ps           not run             not run             46.3 to 144.2 ps    30.7 to 206.5 ps
Stage slack spread                    not run             not run             98.0 ps             175.8 ps
Clock insertion of clk, SS            230.9 to 297.6 ps   168.9 to 224.6 ps   same layout         same layout
Gated groups, spread of means, SS     21.9 ps             18.5 ps             same layout         same layout
Hold buffers                          359                 414                 same layout         same layout
of them on SRAM write data            19                  39                  same layout         same layout
Clock gates                           109                 109                 same layout         same layout
Flip-flops                            7,439               7,439               same layout         same layout
====================================  ==================  ==================  ==================  ==================

The aspect is height over width for the derivative and width over height
for release 1.3, each as its limits state it. Both configurations have the
bench figures of release 1.3: a slot of 273 estimates in 18,630 cycles, a
vector every 8 cycles, and latencies of 131 and 13 cycles.

Every stage is positive at 0.909 ns, and the spread of 175.8 ps is within
the 250 ps of the specification. The tightest stages are E2 (+30.7 ps) and
A6 (+38.0 ps). H1 is the loosest because its end registers are clocked
early: the H buffer's clock gates sit at the far south end of the channels,
and the tree reaches them early by the gate's delay (section 6 of the stage
slack report).

The derivative uses 0.51 and 0.56 mW less power than release 1.3 at 1.0 and
1.1 GHz, a little more than the 0.5 mW that the plan expected either way.
The SRAMs take the same 32.62 mW at 1.1 GHz. The logic takes 6.36 mW, the
registers 2.57 mW and the clock network 1.57 mW, against 6.77, 2.56 and
1.64 mW for release 1.2 (block specification, section 14.4), because the
wires are 5.5% shorter and the clock tree's insertion delay is about 60 ps
less with ``clk`` entering on the long west edge. The drop stays near 1%
on both rails, and its worst points are clock buffers: the root buffer of
``clk`` beside its pin for VDD and a leaf buffer at (94.3, 223.0 um) for VSS.

The routed utilization of 55.97% is 0.03 points under the 56.0 to 56.5%
that the plan expected. The outline was sized for 56% from the first
synthesis (block specification, section 16.1), and the routed cells and taps
came to 7,939.5 um2 against the 7,993.9 um2 estimated. The next core in
whole rows at 1.500 (898 rows) would give 56.35%, further from 56%.

The SLVT share is 15.3% of routed cells, against 27.1% for release 1.3. The
placed design had 16,295 SLVT cells (30.9%), and the clock tree stage, whose
timing repair ran with setup already met, left 8,030. Which step of that
stage changed their threshold voltage was not analyzed.

Hold at FF is +4.6 ps in both modes. The derivative carries 414 hold
buffers, 170 of them on scan inputs and 39 on SRAM write data, since the
H write data come from the strip over up to 100 um and the tree reaches the
H buffer's SRAMs through gates at the far end of the channels.

The chains hold 485 or 486 flip-flops each in the 15 core chains and 158 in
chain 15, and the scan shift passed through every chain at 10 ns (``make
portrait_checks``). The mutants check passed in both configurations with
28 of 30 mutants caught in all logic (93.3%) and 20 of 20 in control logic,
and the two survivors are those of earlier releases that no port can show.

5. Own checks
=============

The own checks and reports on the derivative's routed database gave these
results.

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
Floorplan check, placed and routed       18 of 18 passed both times, pins 237 south, 162 north,
                                         118 west, none east, every bus in bit order
Stage report at 0.909 ns                 17 stages positive, 30.7 to 206.5 ps, spread 175.8 ps
Port paths at SS, 0.909 ns               worst +106.2 ps (``h_valid``)
View checks                              1,900 arcs within 0.70 ps at SS and 0.58 ps at FF, every
                                         constraint file within 0.5 ps of its source
Scan shift, reset of the netlist         16 chains of 7,439 flip-flops passed, no unknown output
Clock insertion, SS                      clk 168.9 to 224.6 ps, 98 gated groups within 18.5 ps
scan_en                                  setup +6,602.9 ps, hold +73.9 ps at SS, +46.1 ps at FF
SRAM clock gates                         enable setup at least +114.4 ps, hold at least +112.8 ps
=======================================  ==========================================================

The stage check on the placed design, which judges each stage by its window
and not by slack, failed on one stage: E6 took 524.9 ps, below the lower
edge of its window (559 ps), while every other stage lay inside its window.
The check on the routed design judges by slack, and E6 has +167.8 ps there.
That placed check is neither a step of CI nor of ``make signoff``, and the
miss is kept here.

6. Frozen files
===============

The frozen check holds 116 build inputs of release 1.3 (sources, patches,
constraints, design files, synthesis, layout and ECO scripts, tool setup,
own checks, sign-off configurations and views) and the base's placed DEF
and netlist to checksums taken from commit 34a161d and a build of it on
this machine (``tests/frozen/release_1_3.sha256``). Only the documents, the
run records, the Makefile and the CI entry may change. It passed in CI on a
clean checkout, whose placement rebuilt the base's placed database equal to
release 1.3's. It was seen to fail once on a changed frozen file: in that
checkout, with a comment line added to ``flow/place.tcl``, ``make frozen``
placed the base again and reported::

   frozen: FAIL  flow/place.tcl differs
   frozen: FAIL  1 of 118 files differ from tests/frozen/release_1_3.sha256

CI ran ``.ci/run`` on a clean checkout whose files equal commit fe3a557 but
for two documents, on an idle machine. Its four lanes passed 12 steps in
6 min 49 s, including the packages, against 51 min for release 1.3's
serial CI on a loaded machine. The lanes' times are these::

   ci: pass  portrait_place, 46 s
   ci: pass  portrait_check_floorplan, 1 s
   ci: pass  place_repair, 48 s
   ci: pass  frozen, 1 s
   ci: pass  check_floorplan, 1 s
   ci: pass  eco1_function, 136 s
   ci: pass  check_reset_x, 0 s
   ci: pass  portrait_early, 265 s
   ci: pass  early, 279 s
   ci: pass  check_scan, 10 s
   ci: pass  equivalence, 26 s
   ci: pass  function, 406 s
   ci: 12 passed, 0 failed in 407 s

7. Not checked
==============

The faults check is not applicable to the derivative, which lists no planted
fault, as for the ECO of release 1.3. DRC covers 85 of the die's 425
windows, and the SRAMs are black boxes in DRC and LVS, as for every
release. The SRAM model has a typical view only, so power, drop and the
SRAM paths are estimates.
