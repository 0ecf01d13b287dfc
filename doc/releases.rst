..
   ===========================================================================
   releases.rst : releases of fuzhou_mmse, their runs and open items
   ===========================================================================

====================
Fuzhou-MMSE releases
====================

1. Releases
===========

Fuzhou-MMSE, the 4x4 MIMO MMSE detector of a 5G NR handset modem, is
released as one flat ASAP7 macro. Releases 1.0 and 1.1 run the core clock at
1.0 GHz. Release 1.2 signs one layout off at 1.0 GHz and at 1.1 GHz, and
release 1.3 changes that layout by an ECO and is signed off at both grades
again. Release 1.4 adds a derivative with the function of release 1.3 in a
portrait outline, laid out afresh and signed off at both grades. Release 1.5
gives that derivative spare cells (part A) and makes a change of the status
register on it in metal alone (part B). Release 1.6 repairs the input and
output links at a core reset and the vector link held by an abandoned
estimate in a new layout of the portrait. No tag marks a release, and each is named by its commit. Releases 1.0
and 1.1 stay buildable from their commits, and release 1.2 rebuilds from the
frozen sources of release 1.3. Release 1.3 rebuilds from the files of
release 1.5, which CI holds to it, and release 1.4 from its commit. CI holds
part A's files and placed database to their signed-off build. After run 22,
releases 1.0 to 1.4 were built again from their commits, and the routed
DEFs of releases 1.2, 1.3 and 1.4 equalled their records; each earlier
commit's own CI now fails its lock check, since the lock holds files added
after it (run 22 record, section 6).

The release commits, the commits that their release runs built and the runs
that their figures come from are given in the next table. Each built commit
differs from its release commit only in documents and run records.

=======  =================================  ============  ===========  ==========
Release  Release commit                     Built commit  Release run  Layout run
=======  =================================  ============  ===========  ==========
1.0      853593e                            a45ce02       8            8
1.1      e3980a6                            4f7b2b5       11           10
1.2      5f5ef19                            d85ce45       13           12
1.3      9682a79                            87f2a07       15           14
1.4      2502581                            e41b66a       17           16
1.5      e19c220                            76406ae       22           18, 19
1.6      e9bad67                            053ebcd       24           23
=======  =================================  ============  ===========  ==========

2. Release 1.0
==============

Release 1.0 is commit 853593e. Its figures come from run 8, which was made
from a fresh clone of commit a45ce02 and passed sign-off at 1.0 GHz. The
figures of run 8 are given in the next table. Setup is taken at SS and hold
at FF.

===========================  =========
Figure                       Run 8
===========================  =========
Setup WNS, SS                +41.9 ps
Setup TNS, SS                0
Hold, FF                     +4.5 ps
Routing overflow             0
DRC count                    0
Standard-cell area           7,625 um2
Utilization                  56.01%
Placed cells                 51,362
Power at TT on the workload  70.19 mW
Hold buffers                 402
of them on SRAM write data   51
===========================  =========

The hold buffer counts come from a rebuild of commit a45ce02 through the ECO
stage, made in the work of release 1.2 (record of run 13, section 3).

3. Release 1.1
==============

Release 1.1 is commit e3980a6, with its figures from runs 10 and 11. Run 11
was made from a fresh clone of commit 4f7b2b5, rebuilt run 10 byte for byte
and passed the release bars. The release gates the clocks of the ten SRAMs
and of the sequencer's per-block state, which brings the workload power at
TT to 41.80 mW against 70.19 mW in release 1.0. These gates are the two RTL
changes made after the freeze (section 8). In the work of release 1.2, a
rebuild of commit 4f7b2b5 through the ECO stage gave the routed DEF of run
10 byte for byte.

The figures of release 1.1 (run 10) are compared with the targets in the
next table.

=======================================  =========================  =============================================
Target                                   Limit                      Release 1.1 (run 10)
=======================================  =========================  =============================================
Core clock, SS 0.63 V 100 C              1.0 ns                     setup slack +37.6 ps
Hold, SS / TT / FF, both modes           >= 0                       +17.9 / +9.3 / +3.9 ps
Scan shift, both clocks                  100 MHz                    setup +818 ps, hold +3.9 ps
scan_en in shift, 3 ns budget            >= 0                       setup +6,571 ps, hold +40.7 ps
Utilization of the routed core           56%                        56.07%
Die area (goal)                          at most 40,450 um2         39,893 um2 (244.62 x 163.08 um)
Aspect ratio                             1.5 : 1 (1.485 to 1.515)   1.500
Placed cells                             about 50,000               51,359
SLVT share                               at most 35% of cells       10.1%
Static IR drop, each rail                at most 3%                 VDD 0.88%, VSS 0.89% (estimate)
Power, workload at TT (goal)             at most 50 mW              41.80 mW (estimate)
of it SRAMs, Liberty view and 3 mW each                             32.50 mW
of it standard cells                                                9.29 mW
Filter latency                           at most 160 cycles         130 (register), 131 at the ports
Apply latency                            at most 24 cycles          13
Slot of 273 blocks                       at most 50 us              18.6 us
Vector interval                          at most 8 cycles           8.000
Stage balance after routing              all > 0, spread <= 250 ps  32.0 to 226.7 ps at 1.0 ns
Model accuracy, 256-QAM, 30 dB           pass figure 95.0%          95.07% of decisions equal to double precision
Mutants, all / control                   85% / 70%                  93.3% / 95%
=======================================  =========================  =============================================

4. Release 1.2
==============

4.1 Change and run
------------------

Release 1.2 is commit 5f5ef19. It adds the 1.1 GHz grade with the same
function, cycle counts, outline, pins and power goal. ``clk`` is signed off
at 0.909 ns in the configuration ``fuzhou_mmse_g1100``, and the same layout
stays signed off at 1.0 ns in ``fuzhou_mmse``. The release changes no RTL,
because the layout levers closed every stage at 0.909 ns.

Release 1.2 is the commit that adds the record of run 13, and its figures
come from run 13. Run 13 was made from a fresh clone of commit d85ce45 with
an empty build folder. ``make signoff`` gave SIGNOFF PASS in both
configurations with every own check passing, ``signoff run ... --release``
gave SIGNOFF PASS in both with nothing open, and ``make views`` found the
views up to date. Run 13 rebuilt the routed database of run 12 byte for
byte, so the figures of run 12 in the documents are those of the release.
Run 12 was made with the RTL, flow and constraints of commit 4ed37c9 and the
checks of commit 85f75c7. Later commits up to the release commit change the
README and run records only. The record of run 12 was written after the
release commit, in commit 3da7880, from rebuilds of each trial, and it
changes no figure of the release.

What each lever of the closure at 0.909 ns gained is given in the record of
run 12, section 3, and the trace of the hold buffers on the SRAM write data
in section 2 of that record.

4.2 Figures
-----------

The figures of release 1.2 at both grades (run 12, rebuilt by the release
run 13) are compared with the targets in the next table. Slacks and power
are sign-off's, and figures that rest on the typical-only SRAM model are
estimates.

=======================================  =========================  =================================================  =======================  =============
Target                                   Limit                      1.1 GHz grade (run 12)                             1.0 GHz grade (run 12)   Status
=======================================  =========================  =================================================  =======================  =============
Core clock, SS 0.63 V 100 C              0.909 ns / 1.0 ns          setup slack +51.1 ps                               +142.1 ps                met
Hold, SS / TT / FF, both modes           >= 0                       +19.2 / +10.5 / +2.5 ps                            +19.2 / +10.5 / +2.5 ps  met
Scan shift, both clocks                  100 MHz                    setup +733.5 ps, hold +2.5 ps                      +824.5 ps, +2.5 ps       met
scan_en in shift, 3 ns budget            >= 0                       setup +6,596 ps, hold +32.3 ps                     same                     met
Utilization of the routed core           56%                        56.34%                                             56.34%                   met
Die area (goal)                          at most 40,450 um2         39,893 um2 (244.62 x 163.08 um)                    same layout              met
Aspect ratio                             1.5 : 1 (1.485 to 1.515)   1.500                                              1.500                    met
Placed cells                             about 50,000               52,012 (47,226 synthesized, 360 hold buffers)      52,012                   met within 5%
SLVT share                               at most 35% of cells       27.1%                                              27.1%                    met
Static IR drop, each rail                at most 3%                 VDD 0.96%, VSS 0.90% (estimate)                    0.88%, 0.89%             met
Power, workload at TT (goal)             at most 50 mW              43.60 mW (estimate)                                42.53 mW                 met
of it SRAMs, Liberty view and 3 mW each                             32.62 mW                                           32.51 mW                 recorded
of it standard cells                                                10.98 mW (clock 1.64, registers 2.56, logic 6.77)  10.02 mW                 recorded
Filter latency                           at most 160 cycles         130 (register), 131 at the ports                   same                     met
Apply latency                            at most 24 cycles          13                                                 13                       met
Slot of 273 blocks                       at most 50 us              18,630 cycles (16.9 us)                            18.6 us                  met
Vector interval                          at most 8 cycles           8.000 (137.5 M/s)                                  8.000 (125 M/s)          met
Stage balance after routing              all > 0, spread <= 250 ps  55.9 to 144.2 ps, spread 88.4 ps                   146.9 to 235.2 ps        met
Model accuracy, 256-QAM, 30 dB           pass figure 95.0%          95.07% of decisions equal to double precision      same model               met
Mutants, all / control                   85% / 70%                  93.3% / 95%                                        93.3% / 95%              met
=======================================  =========================  =================================================  =======================  =============

4.3 Sign-off and own checks
---------------------------

The release run of the complete sign-off command gave SIGNOFF PASS in each
configuration with 31 checks passed and 3 not applicable (frozen, antenna,
levels), and passed again under the release bars (run 13). The checks passed
are the lock, timing in both modes at SS, TT and FF, clocks, electrical
rules, routing, placement, grid, power, static drop, DRC, LVS, equivalence,
gate simulation, bench, coverage, mutants, crossings, the rebuilt views, the
goals, the planted faults of the own checks and the recorded figures.

The project's own checks pass on the same routed database. They cover stage
slack and clock insertion (the stage slack report of release 1.2), the
floorplan and scan targets, the scan shift through all 16 chains, the
four-state reset simulation on the RTL and the routed netlist, the
comparison of the hand-off Liberty models with flat timing, and the
comparison of the written constraint views of both grades with the source
constraints. The SRAM clock gates, hold buffers, clock insertion,
``scan_en`` paths and input port paths have reports of their own (``make
ram_gates``, ``make hold_buffers``, ``make clock_insertion``, ``make
scan_enable``, ``make port_paths``).

4.4 Hand-off
------------

The hand-off is the GDS, the LEF and the Liberty models at SS and FF
(``views/``, rebuilt by ``make views``), the written constraint views of
each grade, the block specification, the model (``model/``) and the stage
slack report. The LEF of release 1.2 is the same file as that of releases
1.0 and 1.1. The integration notes give which constraint views serve each
grade.

5. Release 1.3
==============

5.1 Change
----------

Release 1.3 adds a status for the one known weakness of the 16-bit formats
(section 10.1). An estimate in which saturation changed a stored value of the
filter computation now counts in ``COUNT_FILTER_SAT`` (APB 0x02C) and sets
the sticky ``ERRORS[6]``, and ``ID`` reads 0x464D0002, so that the modem's
link adaptation can lower the rank when a layer is too weak. Cycle counts,
output words, ports, outline, pins and the LEF stay as in release 1.2.

The change was made as an ECO on the routed database of release 1.2 (run
14). The frozen design's RTL, bench, model, constraints and flow are
unchanged and still rebuild the routed database of release 1.2 byte for
byte. The RTL, model and bench change is a patch in ``eco/`` that make
applies to a copy. The ECO stages (``make eco1_synth eco1_netlist
eco1_update eco1_route eco1 eco1_gds eco1_views``) take the base layout to
the patched design. Two sign-off configurations judge the ECO database,
``fuzhou_mmse_eco1`` at 1.0 GHz and ``fuzhou_mmse_eco1_g1100`` at 1.1 GHz,
with a frozen table whose start is the routed DEF of release 1.2. The timing
models of release 1.3 are in ``views/release_1_3/``.

5.2 Run
-------

Release 1.3 is the commit that adds the record of run 15, and its figures
come from run 15. Run 15 was made from a fresh clone of commit 87f2a07 with
an empty build folder. ``make signoff`` gave SIGNOFF PASS in all four
configurations with every own check passing, ``signoff run ... --release``
gave SIGNOFF PASS in both ECO configurations with nothing open, and ``make
views eco1_views`` found the views up to date. Run 15 rebuilt the routed
databases of run 13 (release 1.2) and run 14 (the ECO) byte for byte, so the
figures of run 14 in the documents are those of the release. Run 14 was made
with the patches and ECO flow of commit b480383. Later commits up to the
release commit change documents and run records only.

5.3 Figures
-----------

Run 14 is compared with run 12, the layout of release 1.2, in the next
table.

========================================  =========================  ============================================
Figure (run 14 against run 12)            Release 1.2                Release 1.3
========================================  =========================  ============================================
Setup at SS, 1.1 GHz / 1.0 GHz            +51.1 / +142.1 ps          +52.8 / +143.8 ps
Hold at SS / TT / FF, both modes          +19.2 / +10.5 / +2.5 ps    +18.7 / +9.2 / +2.4 ps
Power at TT, 1.1 GHz / 1.0 GHz            43.60 / 42.53 mW           43.68 / 42.60 mW
Static drop VDD / VSS, 1.1 GHz            0.96 / 0.90%               0.96 / 0.90%
Stage slack at 909 ps, spread             55.9 to 144.2 ps, 88.4 ps  46.3 to 144.2 ps, 98.0 ps
Placed cells, utilization                 52,012, 56.34%             52,587, 56.50%
Cells added, removed, resized, moved                                 711, 136, 229, 268 (2,488 nets routed again)
Flip-flops, clock gates                   7,379, 108                 7,439, 109
Hold buffers, of them on SRAM write data  360, 19                    359, 19
========================================  =========================  ============================================

The change added 711 cells where 150 to 300 were expected. The netlist of
the change adds 455 (60 flip-flops, a clock gate and the clip compares,
flags, counter and read multiplexer), and the update rebuilt the cones in
which synthesis did not follow the base and repaired them back to the base
setup margin (record of run 14).

The other figures of release 1.3 at 1.1 GHz (run 14, rebuilt by the release
run 15) are compared with the targets in the next table.

=======================================  ========================  ==============================================
Target                                   Limit                     Release 1.3, 1.1 GHz (run 14)
=======================================  ========================  ==============================================
Scan shift, both clocks                  100 MHz                   setup +730.8 ps, hold +2.4 ps
scan_en in shift, 3 ns budget            >= 0                      setup +6,596 ps, hold +33.1 ps
Die area (goal)                          at most 40,450 um2        39,893 um2 (244.62 x 163.08 um)
Aspect ratio                             1.5 : 1 (1.485 to 1.515)  1.500
Placed cells                             about 50,000              52,587 (47,623 synthesized, 359 hold buffers)
SLVT share                               at most 35% of cells      27.1%
Static IR drop, each rail                at most 3%                VDD 0.96%, VSS 0.90% (estimate)
Power, workload at TT (goal)             at most 50 mW             43.68 mW (42.60 mW at 1.0 GHz, estimate)
of it SRAMs, Liberty view and 3 mW each                            32.62 mW
of it standard cells                                               11.05 mW
Filter latency                           at most 160 cycles        130 (register), 131 at the ports
Apply latency                            at most 24 cycles         13
Slot of 273 blocks                       at most 50 us             18,630 cycles (16.9 us)
Vector interval                          at most 8 cycles          8.000 (137.5 M/s)
Model accuracy, 256-QAM, 30 dB           pass figure 95.0%         95.07% with the patched model
Mutants, all / control                   85% / 70%                 93.3% / 100% in run 15 (93.3% / 95% in run 14)
=======================================  ========================  ==============================================

In run 14 one control mutant survived in the clock gate of
``COUNT_DROPPED``, because the core reset run had no dropped estimate to
clear. The core reset run now drops six estimates first and compares every
counter after the reset (commit 857a205), and run 15 caught that mutant.

The picture of the ECO layout marks the new cells in red.

.. image:: layout_release_1_3.png

5.4 Sign-off and own checks
---------------------------

Both ECO configurations gave SIGNOFF PASS in the release run 15, with 31
checks passed and 3 not applicable (antenna, levels, and faults, since the
ECO lists no planted fault of its own), and passed again under the release
bars. In run 14 they gave 30 checks passed and 4 not applicable, the fourth
being the record check, which wrote the figures. The frozen check kept
ports, pins, pin order and outline, and the ECO's goals on cells and nets
held.

The ECO's own checks passed on its database. They are the stage check
against the stage table of release 1.3, the routed floorplan and scan
targets, the scan shift through all 16 chains, the reset simulation on the
patched RTL and the ECO's routed netlist, the timing models against flat
timing and the written constraint views against their sources. The update
stage's checks of the new sinks and of the ``scan_en`` port net passed, and
each was seen to fail on a bad input.

6. Release 1.4
==============

6.1 Change
----------

Release 1.4 adds the portrait derivative for a modem floorplan in which the
detector sits between the FFT buffer and channel estimator to its south and
the demapper to its north (block specification, section 16). It has the
function, ports and cycle counts of release 1.3 in an outline of 163.62 x
245.43 um, taller than wide, with the H link and the vectors entering at
the south edge and the output leaving at the north edge. The ten SRAMs
stand in two rows of five, the H buffer south and the G buffer north, and
the pins of both links stand in logic strips west of the rows, so that every
port stays registered at the edge. It is synthesized afresh from the
patched copy of release 1.3's sources, and its views carry the name
``fuzhou_mmse_portrait`` (integration notes, section 10). Release 1.3's
files stay as that release has them, and the derivative has stage scripts
of its own, which source the base's scripts where a stage holds no
geometry.

6.2 Runs
--------

Run 16 laid the derivative out and signed it off with ``--record`` at both
grades after two stopped attempts (run 16 record). Run 17 made release 1.4
from a fresh clone of commit e41b66a with an empty build folder: ``make
signoff`` built the three layouts and ran the six configurations and every
own check, ``signoff run ... --release`` passed in both derivative
configurations, and the routed databases of releases 1.2 and 1.3 and of run
16 were rebuilt byte for byte (run 17 record).

6.3 Figures
-----------

The figures of the derivative are given in the next table against release
1.3, both at 1.1 GHz unless stated.

====================================  ==================  ==================
Figure                                Release 1.3         Release 1.4
====================================  ==================  ==================
Setup, func, SS, 1.1 / 1.0 GHz        +52.8 / +143.8 ps   +39.9 / +130.9 ps
Hold, SS / TT / FF, both modes        +18.7 / +9.2 /      +16.7 / +8.8 /
                                      +2.4 ps             +4.6 ps
Power at TT, 1.1 / 1.0 GHz            43.68 / 42.60 mW    43.12 / 42.09 mW
Static drop VDD / VSS, 1.1 GHz        0.96 / 0.90%        0.94 / 1.19%
Die                                   244.62 x 163.08 um  163.62 x 245.43 um
Die area, aspect                      39,893 um2, 1.500   40,157 um2, 1.500
Utilization                           56.50%              55.97%
Placed cells                          52,587              52,428
SLVT share                            27.1%               15.3%
Stage slack at 909 ps                 46.3 to 144.2 ps    30.7 to 206.5 ps
Stage slack spread                    98.0 ps             175.8 ps
Hold buffers, on SRAM write data      359, 19             414, 39
Scan chains                           16, 483 to 505      16, 485 or 486
                                      and 158             and 158
====================================  ==================  ==================

The aspect of release 1.3 is width over height and that of the derivative
height over width, as their limits state it. The worst input path, from
``h_valid``, has +106.2 ps at SS at 0.909 ns in the derivative.

6.4 Sign-off and own checks
---------------------------

Both derivative configurations gave SIGNOFF PASS in run 16 with 29 checks
passed and frozen, antenna, levels, faults and record not applicable (the
record check wrote the figures). The derivative's own checks passed on its
database: the floorplan check (pin sides, bit order, SRAM rows and
orientations, routed utilization), the stage report at 0.909 ns, the port
paths, hold buffers, clock insertion, ``scan_en``, the SRAM clock gates, the
scan shift, the reset simulation of its netlist and the view checks.

7. Release 1.5
==============

7.1 Change
----------

Release 1.5 designs spare cells into the portrait derivative, a new
revision of its base layers (part A), and makes the change request of the
modem's software in metal only on that routed database (part B). Part A
places 62 islands of 12 LVT cells (two INVx1, two NAND2xp5, two NOR2xp33,
an AOI22xp5, an OAI22xp5, an XOR2xp5, a BUFx2, a SDFHx1 and the TIELOx1
that ties them) on a grid derived from coverage over the three logic
regions, so that every logic cell lies within 15 um of an island (block
specification, section 17). Everything else of the portrait is as release
1.4 builds it. Part B makes STATUS.busy 1 while the H port holds an
incomplete estimate and reads ID 0x464D0003 (interface specification,
section 7), with seven spares, two cut pins and 18 nets routed again, and
no cell added, removed, moved or resized (block specification, section 18).
Its sources are release 1.3's with the patches of ``eco/eco2``, and its
views carry the name ``fuzhou_mmse_portrait_eco2`` (integration notes,
section 11).

7.2 Runs
--------

Run 18 laid part A out and signed it off at both grades after three other
layouts (run 18 record): fixed islands took the clock tree from 576 to 813
buffers and power up by 0.54 mW, and an incremental placement around fixed
islands missed setup by 93 ps at global route, so the islands are
legalized with the logic. Run 19 made part B on run 18's database and
signed it off at both grades (run 19 record). Run 20, the first release
run from a fresh clone of commit 6eff903 with an empty build folder, passed
six configurations and rebuilt all four databases byte for byte, and failed
part B's two on stale committed views of part B (run 20 record). Run 21
repeated it from a fresh clone of commit 3b2b214: all eight configurations
gave SIGNOFF PASS (three of them run again after a CI run beside it took
their memory), every own check passed and every routed database equalled
run 20's, but the release bars had not ended (run 21 record). Run 22, a
fresh clone of commit 76406ae with an empty build folder on an otherwise
idle machine, gave SIGNOFF PASS in all eight configurations and passed
every own check in one ``make signoff`` (7,709 s), rebuilt the four routed
databases byte for byte (part A's DEF and GDS equal to their committed
checksums), found nothing to do in ``make views``, ``make portrait_views``
and ``make eco2_views``, and passed the release bars in the four portrait
configurations with nothing open (run 22 record). Release 1.5 is
commit e19c220, which adds the record of run 22, and its figures are those of runs
18 and 19, which run 22 rebuilt.

7.3 Figures
-----------

The figures of both parts are given in the next table against release 1.4,
at 1.1 GHz unless stated.

====================================  ==================  ==================  ==================
Figure                                Release 1.4         Part A              Part B
====================================  ==================  ==================  ==================
Setup, func, SS, 1.1 / 1.0 GHz        +39.9 / +130.9 ps   +47.9 / +138.9 ps   +47.9 / +138.9 ps
Hold, SS / TT / FF, both modes        +16.7 / +8.8 /      +9.2 / +10.1 /      +7.9 / +10.6 /
                                      +4.6 ps             +4.6 ps             +4.6 ps
Power at TT, 1.1 / 1.0 GHz            43.12 / 42.09 mW    43.43 / 42.37 mW    43.43 / 42.37 mW
Static drop VDD / VSS, 1.1 GHz        0.94 / 1.19%        0.95 / 0.84%        0.95 / 0.84%
Utilization                           55.97%              56.30%              56.30%
Placed cells                          52,428              54,075              54,075
Spare cells                           none                744 in 62 islands   737 unused
SLVT share                            15.3%               18.4%               18.4%
Stage slack at 909 ps                 30.7 to 206.5 ps    29.4 to 257.8 ps    29.4 to 257.8 ps
Hold buffers                          414                 510                 510
Cells added, removed, moved, resized  n/a                 n/a                 0, 0, 0, 0
Nets routed again                     n/a                 n/a                 18
Layers changed against part A         n/a                 n/a                 V1 to M6, none
                                                                              below M1
====================================  ==================  ==================  ==================

7.4 Sign-off and own checks
---------------------------

Both part A configurations gave SIGNOFF PASS in run 18 with 30 checks, and
both part B configurations in run 19 with 31 checks, frozen among them. In
run 22 they gave SIGNOFF PASS with 31 and 32 checks, and again under
the release bars.
Every configuration now lists planted faults of its own, and each was
caught. The spare check passed on both databases (worst distance
13.35 um), the mask report found no change below M1, the busy hand-over
check found busy at 1 at each of 5,408 snapshot loads inside an estimate,
and the floorplan, stage, scan, reset and view checks passed on both.

8. Release 1.6
==============

8.1 Change
----------

Release 1.6 makes the revision 0x464D0004 of the interface specification,
which repairs two faults of the input links and one of the output link at a
core reset:

- ``h_ready`` and ``rx_ready`` stayed 1 in the cycle after the first edge
  that samples ``rst_n`` low, and a column and a vector accepted at the next
  edge were emptied by the reset with no output, error or count. Both ready
  registers now also take the pin.
- A vector that waits for an estimate that its source abandons after one to
  three columns held the vector link until another column arrived. The H
  port now drops such an estimate after 1,024 cycles with ``h_valid`` 0, and
  the waiting vector is released with an all-zero word.
- ``eq_data`` took a new word at the edge at which the core reset acts,
  while ``eq_valid`` fell. The output register now holds at that edge. The
  new random reset test found it (7 of 40 seeds), in part B as well.

The sources are part B's with the patches of ``eco/eco3``, and the ID reads
0x464D0004. The stage tables also gain the G write stage G1 (block
specification, section 11.3). The abandonment adds ten flip-flops to the H
port, which the spares cannot make in metal, so the layout is a new run of
the portrait's stage scripts with its spare islands (block specification,
section 19). Its views carry the name ``fuzhou_mmse_portrait_eco3``.

8.2 Runs
--------

Run 23 laid the revision out and signed it off at both grades (run 23
record). The first layout failed the view check, with the Liberty view's
setup of ``h_valid`` 14 ps below the routed netlist's, until the skid
buffer count was written without an adder. The first sign-off failed the
design check, with 14 bench runs against at most 12, and the faults check,
since a seed of the random reset test no longer met the output hold fault;
the new tests were then joined to existing runs and the reset test given
directed resets. Run 24, the release run from a fresh clone of commit
053ebcd, rebuilt the three databases byte for byte, gave SIGNOFF PASS in
both configurations of release 1.6, also under the release bars, and passed
every own check (run 24 record). Release 1.6 is commit e9bad67, which adds the
record of run 24, and its figures are those of run 23.

8.3 Figures
-----------

The figures of release 1.6 are given in the next table against part B, at
1.1 GHz unless stated. They come from run 23, whose database run 24 rebuilt.

====================================  ==================  ==================
Figure                                Part B              Release 1.6
====================================  ==================  ==================
Setup, func, SS, 1.1 / 1.0 GHz        +47.9 / +138.9 ps   +35.1 / +126.1 ps
Hold, SS / TT / FF, both modes        +7.9 / +10.6 /      +19.8 / +11.3 /
                                      +4.6 ps             +3.6 ps
Power at TT, 1.1 / 1.0 GHz            43.43 / 42.37 mW    43.39 / 42.33 mW
Static drop VDD / VSS, 1.1 GHz        0.95 / 0.84%        0.88 / 0.84%
Utilization                           56.30%              56.24%
Placed cells                          54,075              53,858
Spare cells                           737 unused          744 unused
SLVT share                            18.4%               13.7%
Stage slack at 909 ps, routed         29.4 to 257.8 ps,   27.5 to 233.8 ps,
                                      17 stages           18 stages with G1
Hold buffers                          510                 360
Bench runs, mutants caught            12, 93.3%           12, 93.3%
====================================  ==================  ==================

8.4 Sign-off and own checks
---------------------------

Both configurations gave SIGNOFF PASS in run 23 with 30 checks (frozen,
antenna, levels and record not applicable) and in run 24 with 31, record
included, and again under the release bars. Each of the three planted
faults was caught by the bench. The floorplan, routed stage, view, scan,
reset, spare (worst distance 13.64 um) and busy hand-over checks passed.
The placed stage check finds H1 below its window (section 10.6).

9. RTL freeze and changes
=========================

RTL freeze is declared at commit 4f120df. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The RTL
changes made after the freeze are given in the next table.

=======  =======  ==========================================================  ================================================
Release  Commit   Change                                                      Reason
=======  =======  ==========================================================  ================================================
1.1      ecc9154  SRAM clock gates                                            power report of run 9
1.1      a52385b  gates of the sequencer's per-block state                    power report of run 9
1.2      none     no RTL change                                               the layout levers closed every stage at 0.909 ns
1.3      d1f0101  status of clipped filter estimates, as a patch in ``eco/``  the known weakness of section 10.1
1.5      28b4c30  busy through an incomplete estimate, ID 0x464D0003, as a    change request of the modem's software
                  patch in ``eco/eco2``
1.6      8da744d  ready at the reset edge, output hold at reset,              lost transfers and a stalled vector link
                  abandoned estimates, ID 0x464D0004, as a patch in           against the interface specification
                  ``eco/eco3``
=======  =======  ==========================================================  ================================================

Releases 1.3 to 1.6 leave ``rtl/`` as release 1.2 froze it.

10. Open items and known weaknesses
===================================

The pending list of sign-off (``signoff/pending``) is empty, and every
configuration of releases 1.2 to 1.5 gave SIGNOFF PASS. The limits below
stand, with their reasons in the run records.

10.1 Weakness of the 16-bit filter format
-----------------------------------------

With the 16-bit filter format, a layer 20 to 30 dB weaker than the others
saturates its rows and raises the symbol error rate of the other layers
(block specification, section 15). From release 1.3 on, software sees it
through ``COUNT_FILTER_SAT`` and ``ERRORS[6]``.

10.2 Limits of the layout of release 1.2
----------------------------------------

The following limits were found on the layout of release 1.2:

- On the netlist synthesized for 0.909 ns nine datapath stages lie outside
  their windows, up to 83.6 ps above (E5), which the block specification
  (section 11) treats as a prediction, while the placed and routed designs
  hold every stage.
- Hold at FF has 2.5 ps in release 1.2, less than in any earlier release,
  and 2.4 ps at both grades in release 1.3.
- The tree's insertion delay is about 24 ps later than in release 1.1, which
  the models carry.
- Two mutants survive that no port can show (record of run 4).
- The DRC deck checks a draw of windows of the die in each run (record of
  run 8).
- The SRAMs are black boxes in DRC and LVS.
- Power, drop and every path to or from an SRAM rest on the SRAM's
  typical-only view and are estimates.
- The scan pins sit in two clusters on the north edge, because holding them
  to their chains' stripes broke the stage balance (record of run 7).
- The limit on the slot of the grade's locked limits is 50,000 core cycles,
  which at 1.1 GHz is 45.5 us against the specified 50 us. It is tighter
  than the specification, and the design's 18,630 cycles meet both.

10.3 Limits of the release 1.3 ECO
----------------------------------

The ECO adds these limits:

- It added 711 cells against an expected 150 to 300 (section 5.3).
- A clip of the Q part alone of a divisor or gain operation was found in no
  channel, so the bench does not exercise that case of the rule.
- The draw of mutants placed none in the new logic. The new logic was tested
  against broken copies by hand instead (record of run 14, section 4).
- The new counter's registers are the latest group behind a clock gate
  (spread of group means 21.9 ps against 14.3 ps).
- Chain 1 holds 505 flip-flops against 482 before.
- The F4 stall is inferred from the G buffer's read pattern, not observed in
  the bench (record of run 14, section 5).

10.4 Limits of the portrait derivative
--------------------------------------

The derivative adds these limits:

- Its routed utilization is 55.97%, 0.03 points under the 56.0 to 56.5%
  that the plan expected. The outline was sized for 56% from the first
  synthesis, and the next core in whole rows at 1.500 would give 56.35%.
- Its power is 0.51 and 0.56 mW under release 1.3's at 1.0 and 1.1 GHz, a
  little more than the 0.5 mW either way that the plan expected, with 5.5%
  less wire and about 60 ps less clock insertion.
- The stage check on its placed design finds E6 below its window (524.9 ps
  against 559 ps). The routed stages are judged by slack, and all pass.
- Its SLVT share fell from 30.9% of placed cells to 15.3% in the clock tree
  stage. Which step of that stage changed the cells was not analyzed.
- It carries 414 hold buffers against release 1.3's 359, 39 of them on SRAM
  write data.
- Its ``h_valid`` and ``rx_valid`` input paths have 17.9 and 29.8 ps less
  setup slack at 0.909 ns than release 1.2's (+106.2 and +107.8 ps). The
  first register of ``rx_valid`` is the apply unit's ``in_flight``, in the
  band north of the south strip, as the RTL has it.
- It listed no planted fault, so the faults check did not apply, as for the
  ECO of release 1.3. From release 1.5 on each portrait configuration lists
  its own. The mutants check passed with the two survivors of earlier
  releases.

10.5 Limits of release 1.5
--------------------------

Release 1.5 adds these limits:

- Part A's power is 0.29 and 0.31 mW above release 1.4's at 1.0 and
  1.1 GHz, against less than 0.05 mW expected. The spares add 0.014 mW of
  leakage; the rest follows from the placement around the islands (2.7%
  more wire, 96 more hold buffers). Three layouts were tried (run 18
  record), and this is the best of those that routed.
- Part A's utilization is 56.30%, against about 56.15% expected, for the
  same reason.
- Hold at SS is 9.2 ps in part A and 7.9 ps in part B, against 16.7 ps in
  release 1.4; the cause of part B's 1.2 ps on an unchanged path was not
  traced.
- The placed stage check finds E6, A3 and H1 outside their windows
  (release 1.4: E6). The routed stages are judged by slack, and all pass.
- The SLVT share falls from 29.0% to 18.5% in the first sizing pass of the
  tree stage's setup repair, which weighs leakage and area against slack at
  the price that the layout hooks set (run 18 record, section 4).
- 746 cells in the channels, the SRAM clock gates among them, lie outside
  the 15 um rule of the spares, as the block specification (section 17.3)
  allows.
- The snapshot assertion of the busy hand-over samples busy at the
  snapshot's loads only, covers estimates that complete, and runs in an own
  wrapper, since sign-off's bench may not reach inside the core.
- The bench does not reach a core reset on the edge of a fourth column, an
  APB reset during an open estimate, or the 50 us wait after one or three
  abandoned columns.
- Part B's plan names nets made by repair (``net4868`` to ``net4871``), which
  only the frozen check of part A keeps stable.

10.6 Limits of release 1.6
--------------------------

Release 1.6 adds these limits:

- Hold at FF is 3.6 ps, against 4.6 ps in part B, and setup at SS at
  1.1 GHz is 35.1 ps, against 47.9 ps.
- The placed stage check finds H1 below its window (480.4 ps against 509 to
  709 ps). The routed stages are judged by slack, and all 18 pass.
- An estimate whose source goes idle while ``enable`` is 0 is abandoned as
  well, since the count does not depend on ``enable``. The interface
  specification allows it, and no test offers the case with the skid buffer
  full.
- A limit of 1,023 or a one-cycle slip of the abandonment shows only in the
  tests with exact gaps, not in the release timing of the waiting vector.
- The view check failed on the first layout, with an adder on the path from
  ``h_valid`` to ``h_ready``, because the Liberty view gave ``h_valid`` a
  setup 14 ps below the routed netlist's. The cause inside the timing model
  writer was not traced; the skid buffer count is written without an adder
  instead (run 23 record).
- The ECOs of releases 1.3 and 1.5 (``flow/eco1_*.tcl``,
  ``flow/portrait_eco2/``, ``flow/portrait_eco2.mk``) keep their rules and
  files but leave the release build and CI. Their release build is ``make
  signoff`` at commit 226c778, whose build equals run 22's.
- The release run (run 24) signed off the revision's two configurations
  only. The base and part A, whose sources, flow and databases are
  unchanged, were rebuilt and their own checks run, and their sign-off is
  that of run 22.

11. Build and test commands
===========================

The test command, which continuous integration runs, is ``make ci``. It
makes the patched copies of release 1.3's and release 1.6's sources and
then runs six lanes side by side, each a chain of steps that stops at its
first failure:

- the sign-off command's lock, design, bench, coverage and mutant checks,
  and the bench again at 0.909 ns;
- the bench of release 1.3 against part A's configurations at both grades,
  and the four-state reset simulation of the RTL;
- the bench of release 1.6 at both grades and the busy hand-over check in
  its probing wrapper;
- the base flow through placement repair, the frozen check of release 1.3's
  files and placed database, the floorplan check, the early sign-off, the
  scan shift and the equivalence proof of the placed netlist;
- the portrait flow through placement repair with its spare stage, the
  frozen check of part A's files and placed database, the spare check, the
  floorplan check and the early sign-off of both portrait configurations;
- the flow of release 1.6 through placement repair and the early sign-off
  of its two configurations.

On a fresh clone of commit 37a46ed on the idle machine, ``.ci/run`` passed
its 17 steps in 390 s, of which ``make ci`` reported 387 s (run 24
record).

``make signoff`` rebuilds the design from a clean checkout to GDS, lays out
the portrait with its spare islands (part A) and the revision of release 1.6,
runs the complete sign-off in all six configurations, four at a time, and
runs the project's own checks on the three databases (``make
portrait_checks portrait_reports portrait_check_spares_routed
portrait_frozen portrait_frozen_routed`` for part A, ``make eco3_checks
eco3_reports eco3_busy`` for release 1.6). The layout is built for the 1.1 GHz grade
(``CORE_PERIOD`` = 909 ps).

The other targets are ``make synth``, ``make place_repair``, ``make route``,
``make eco``, ``make gds``, ``make views``, ``make picture``, ``make
check_stages``, ``make check_stages_cts``, ``make stage_report``, ``make
check_views``, ``make check_sdc_views``, ``make check_scan``, ``make
check_reset_x``, ``make ram_gates``, ``make hold_buffers``, ``make
clock_insertion``, ``make scan_enable``, ``make port_paths``, ``make pins``
(which writes the pin positions of release 1.0 from the abstract), ``make
sram_write_hold``, ``make cell_count`` and ``tests/accuracy/run.sh`` for the
model's accuracy. The ECO has ``make eco1_difference`` (the cells that its
netlist keeps, removes and adds), ``make eco1_counter`` (the counter driven
to 0xFFFF), ``make eco1_accuracy`` (the flagged estimates of each class) and
``make eco1_picture``. The derivative has ``make portrait_synth``, ``make
portrait_place``, ``make portrait``, ``make portrait_gds``, ``make
portrait_views``, ``make portrait_check_floorplan``, ``make
portrait_check_stages``, ``make portrait_check_stages_cts``, ``make
portrait_stage_report``, ``make portrait_early``, ``make portrait_function``
and ``make portrait_picture``, and ``make frozen`` holds release 1.3's files
and placed database to their checksums. Part A adds ``make portrait_spares``, ``make portrait_check_spares``, ``make
portrait_vt_trace`` and ``make portrait_picture_spares``, and part B ``make
eco2_src``, ``make eco2_synth``, ``make eco2_route``, ``make eco2``, ``make
eco2_gds``, ``make eco2_views``, ``make eco2_masks``, ``make
eco2_check_spares``, ``make eco2_busy``, ``make eco2_function`` and ``make
eco2_picture``, which the release build no longer runs. Release 1.6 has
``make eco3_src``, ``make eco3_synth``, ``make eco3_place``, ``make eco3``,
``make eco3_gds``, ``make eco3_views``, ``make eco3_stage_report``, ``make
eco3_check_stages``, ``make eco3_check_spares``, ``make eco3_early``,
``make eco3_function``, ``make eco3_busy`` and ``make eco3_picture``.
