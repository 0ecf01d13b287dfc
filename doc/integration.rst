..
   ===========================================================================
   integration.rst : fuzhou_mmse in the modem top level
   ===========================================================================

=============================
Fuzhou-MMSE integration notes
=============================

1. Macro
========

``fuzhou_mmse`` is a hard macro of 244.62 x 163.08 um (39,893 um2, aspect
1.500), of which the modem places two instances, one for each 100 MHz
carrier. These notes describe release 1.3, a functional ECO on the routed
database of release 1.2 that adds a count of clipped filter estimates
(section 6.1). One ECO layout is signed off at two speed grades: ``clk`` at
1.0 GHz (the base grade) and at 1.1 GHz. Its routed figures come from run
14, which the run 14 record describes, and its views equal those in the
repository. Release 1.2's figures (run 12) are given beside them where the
releases are compared. Release 1.3 keeps the outline, the pins and the abstract of
releases 1.0 to 1.2, and its LEF is the same file. The ten SRAMs lie along
the south edge and the logic in a band above them. The west and east pins
sit beside that band, and the south edge has none. The pins are placed by
edge as the next table gives, with their spans in macro coordinates as the
abstract gives them.

=====  ===========================================  =====  =======  =======================
Edge   Ports                                        Pins   Layers   Span (um)
=====  ===========================================  =====  =======  =======================
West   H link and received vectors                  237    M4, M6   y from 87.26 to 161.02
East   equalized output link                        162    M4, M6   y from 91.78 to 120.12
North  clocks, resets, APB, scan_en, scan ports     118    M5, M7   x from 2.02 to 242.52
=====  ===========================================  =====  =======  =======================

On the north edge, pclk, presetn, rst_n and the APB control pins lie between
x = 138.0 and 143.2 um, clk at x = 155.44 um and scan_en at x = 111.66 um.
The APB address and data pins spread over the whole edge, and the scan pins
are given in section 7.

Signals use M1 to M7 only. The supply mesh inside the macro is M8
(horizontal) and M9 (vertical), and the VDD and VSS pins are its M9 straps,
which run the full height of the macro. Each strap is 1.2 um wide with a
pitch of 10.8 um for each net, and the VDD and VSS straps alternate 5.4 um
apart. The straps of the layout, the same in releases 1.0 to 1.3, are given
in the next table, as x ranges in macro coordinates.

=====  ======  ================  ================
Net    Straps  First (um)        Last (um)
=====  ======  ================  ================
VSS    23      3.18 to 4.38      240.78 to 241.98
VDD    22      8.58 to 9.78      235.38 to 236.58
=====  ======  ================  ================

The abstract blocks M1 to M8 over the whole outline and leaves M9 open apart
from the pins. The top level therefore routes nothing over the macro except
M9 straps that continue its supply mesh onto the pins, and its M8 straps stop
at the macro edge.

1.1 Orientation and supply straps
---------------------------------

Both instances are placed in R0 (N). Only R0 keeps the H link and the
vectors on the west edge, the output link on the east edge, and the clocks,
APB and scan pins on the north edge, where the modem's floorplan expects
them.
The abstract declares no SYMMETRY, so a placer that follows it keeps R0 as
well. The timing models do not depend on the orientation.

The modem's M9 straps over the macro must have the macro's pitch and order,
VSS and VDD 5.4 um apart and 10.8 um for each net. In R0 the centres of the
macro's VSS straps lie 3.78 um east of its west edge and every 10.8 um after
that, so the west edge must lie 3.78 um (modulo 10.8 um) west of the centre of
a modem VSS strap. The macro is 244.62 um wide, 7.02 um more than 22 pitches,
so two instances side by side share one grid when the gap between them is
3.78 um plus a multiple of 10.8 um. The straps run the full height, so the y
position does not affect them. The other orientations are given in the next
table.

=============  ==========================================  ================================================
Orientation    Straps on the modem's grid                  Pin edges
=============  ==========================================  ================================================
R0 (N)         west edge 3.78 um west of a VSS centre      as the modem expects
MX (FS)        west edge 3.78 um west of a VSS centre      north pins on the south edge
MY (FN)        west edge 3.24 um west of a VSS centre      inputs on the east edge, outputs on the west
R180 (S)       west edge 3.24 um west of a VSS centre      inputs east, outputs west, north pins south
R90 and R270   no, the straps turn horizontal              every edge moved
=============  ==========================================  ================================================

Mirrored about the vertical axis, the last VSS strap, which ends 2.64 um
from the east edge, becomes the first, so the pattern moves by 0.54 um
against an instance in R0.

2. Hand-off views
=================

``make views`` writes the views from the routed database. For release 1.3,
``make eco1_views`` runs the same rules on the routed ECO database and
writes the same files into the ECO build. The repository keeps the abstract
and the timing models in ``views/``. Release 1.3 uses the LEF of release
1.2, which the ECO writes again unchanged, and its own timing models in
``views/release_1_3/``. The models directly in ``views/`` stay those of
release 1.2 and describe its layout only. The views of release 1.3 are
listed in the next table.

==================  ==========================================  ===============================================
View                File                                        Content
==================  ==========================================  ===============================================
Abstract            ``views/fuzhou_mmse.lef``                   outline, pins, obstruction of M1 to M8
Timing model, SS    ``views/release_1_3/fuzhou_mmse_ss.lib``    0.63 V, 100 C, with supply pins
Timing model, FF    ``views/release_1_3/fuzhou_mmse_ff.lib``    0.77 V, 0 C, with supply pins
Netlist             ``fuzhou_mmse.v``                           routed netlist with scan and clock tree
Parasitics          ``fuzhou_mmse.spef``                        extracted from the routed layout
Layout              ``fuzhou_mmse.gds``                         standard cells drawn, SRAMs as abstracts
Constraints         ``func_GRADE_CORNER.sdc``                   functional mode, one grade and corner in each file
Constraints         ``shift_GRADE_CORNER.sdc``                  scan shift mode, one grade and corner in each file
Model constraints   ``views_g1100_ss.sdc``,                     functional mode without driving cells, as the
                    ``views_g1100_ff.sdc``                      timing models were written
==================  ==========================================  ===============================================

GRADE is ``g1000`` for the base grade (``clk`` at 1.0 ns) and ``g1100`` for
the 1.1 GHz grade (``clk`` at 0.909 ns), and CORNER is ``ss`` or ``ff``. The
two grades differ in the period of ``clk`` and in the bound of one core
period on the crossings between ``clk`` and ``pclk``, in both modes. Every
other line of a grade's file is the same. A top level that runs the macro at
1.0 GHz reads the ``g1000`` files, and one that runs it at 1.1 GHz the
``g1100`` files. The abstract, the timing models, the netlist, the
parasitics and the GDS serve both grades: the models' arcs do not depend on
the period, since they hold no path between the two clocks and their setup
and hold arcs come from the port registers alone.

``make views`` writes the constraints of each mode as plain SDC, one file
for each grade and corner (``func_g1000_ss.sdc`` to ``shift_g1100_ff.sdc``),
and ``views_g1100_ss.sdc`` and ``views_g1100_ff.sdc``, from which the timing
models are written. Each file is written out by the timer in a
session that holds the routed layout, its parasitics and the source
constraints at that corner alone. It holds the clocks as propagated, every
port delay, load, driving cell, derate, case analysis and exception, and it
sources no other file. The two model files carry no driving cells. Every
port delay counts from the clock arrival at a named reference pin, the clock
pin of the register nearest the mean arrival at that corner. That register
differs between the corners, so each file is read only in a session or scene
of its own corner. The files name pins inside the macro and serve flat timing of the
routed netlist with its SPEF. ``make check_sdc_views`` times that netlist
once with the source constraints and once with each written file, for each
mode, grade and corner, and allows 0.5 ps between the two at every endpoint.
On the views of run 14 (``make eco1_checks``) each of the ten files agreed
with its source within 0.5 ps at all of its 33,064 endpoints in the
functional and model files and 48,160 in the shift files (32,805 and 47,779
on the views of run 12).

Each timing model is written in a session that loads its corner alone,
because with both corners loaded the fast model took the slow corner's
minimum period and some of its setup arcs. The models are written with the
functional constraints less their driving cells, as ``views_ss.sdc`` and
``views_ff.sdc`` hold them. The top level times its drivers of the macro's
inputs itself, and the clock port's driver is not counted twice.

The GDS holds each SRAM as an abstract, a black box of its outline with the
pins of its LEF, and the SRAM model has a typical view only. The figures that
rest on that model are listed in section 9.

``make check_views`` times the routed netlist with its parasitics flat, and
the model as an instance in a top level that carries the ports straight to
it, with the same constraints. It compares every setup, hold and output arc
of both and allows 5 ps or 2%, whichever is larger. The results on the views
of run 14 (``make eco1_checks``) are given in the next table.

=======  =====  ===============  ==============================
Corner   Arcs   Largest error    Arc
=======  =====  ===============  ==============================
SS       1,900  -0.85 ps         paddr[3], setup, falling
FF       1,900  -0.51 ps         paddr[4], setup, falling
=======  =====  ===============  ==============================

On the views of release 1.2 (run 12) the largest errors were -0.89 ps at SS
(paddr[9], setup, falling) and +0.99 ps at FF (paddr[7], setup, rising).

3. Clocks and timing at the boundary
====================================

``clk`` and ``pclk`` have no phase relation. Every crossing between them lies
inside the macro and is closed there, and the models hold no arc between the
two clocks. In the shift mode both clocks run at 100 MHz at either grade.
The clocks are given in the next table, with the insertion delay from the pin
to the register clock pins of the routed database of run 14, with its
parasitics and the functional constraints (a BUFx4 driving the pin). The
insertion delay is the same at both grades. The delays are those of a rising edge,
with the early derate on the least and the late derate on the largest, so
the spread holds the derates as well as the skew of the tree. They come
from ``make clock_insertion``, which ``make eco1_reports`` runs on the ECO
database and which loads each corner in a session of its own.

=====  ================  =====  ===================  ==========  ===================  ==========
Clock  Func              Shift  Insertion at SS      Spread SS   Insertion at FF      Spread FF
=====  ================  =====  ===================  ==========  ===================  ==========
clk    1.0 ns, 0.909 ns  10 ns  230.9 to 297.6 ps    66.7 ps     144.4 to 185.1 ps    40.7 ps
pclk   5.0 ns            10 ns  64.1 to 86.4 ps      22.3 ps     39.3 to 51.9 ps      12.6 ps
=====  ================  =====  ===================  ==========  ===================  ==========

Without the derates the spread of clk is 40.4 ps at SS and 24.3 ps at FF, and
that of pclk 14.9 ps and 8.0 ps. Sign-off of run 14 puts the mean arrival at
the registers at 264.8 ps for clk and 74.9 ps for pclk at SS, and at 167.1 ps
and 45.1 ps at FF. The delay grows with the transition at the pin, as the
models' tables give.

Against release 1.2 (run 12, a mean of 265.0 ps for clk and 73.8 ps for
pclk at SS, 167.2 ps and 44.3 ps at FF) the mean arrivals moved by 1.1 ps
or less. The ECO builds no clock tree and connects each new clock pin to a
leaf of its own clock group. The latest group of clk registers behind one
clock gate is now that of COUNT_FILTER_SAT (16 registers, a mean of
283.1 ps at SS without derates), and the spread of clk is 7.5 ps larger at
SS and 2.6 ps larger at FF than in run 12. The models of release 1.3 carry
these arrivals.

The clock pins of the ten SRAMs are driven by the macro's own clock gates,
one beside each SRAM, which pass an edge only after a cycle in which the
SRAM is accessed. Their insertion delay in run 14 is 254.6 to 261.8 ps at
SS and 154.0 to 159.9 ps at FF, 1.6 to 11.9 ps before the register mean,
which ``make ram_gates`` puts at 263.4 ps at SS and 165.9 ps at FF (254.9
to 262.1 ps and 154.2 to 160.1 ps in run 12, block specification, section
14.6.1). At 1.1 GHz the enables
of the H buffer's gates keep at least 213.1 ps of setup slack at SS and
128.8 ps of hold slack at FF, and those of the G buffer's gates 121.8 ps and
140.5 ps. The gates lie inside the macro and need nothing from the top
level.

The models' arcs include this insertion delay. The top level's clock tree
must reach the macro's clock pins earlier than its own registers by about
these latencies. For the same reason most input hold arcs are positive,
up to +205.9 ps at SS (h_data[120], falling) in the flat timing of the view
check of release 1.2 (run 12), and a tree that treats the clock pin as an
ordinary sink would need hold buffers on every input.

The macro was closed to the port budgets in the next table at both grades.
Each delay is counted from the mean clock arrival at the macro's port
registers, with a BUFx4 driving every input and 10 fF on every output. The
uncertainty is 30 ps for setup and 10 ps for hold. The budgets are the same
in absolute terms at 1.1 GHz, so the top level has 91 ps less for its own
part of each core port path. At 1.1 GHz the worst input paths inside the
macro keep +124.1 ps (h_valid), +118.1 ps (h_data), +137.7 ps (rx_valid),
+129.4 ps (rx_data) and +223.2 ps (rx_block) of setup slack at SS in run 14
(``make port_paths``), within 0.1 ps of release 1.2.

==============================================  =========  ===========  ============
Ports                                           Clock      Input delay  Output delay
==============================================  =========  ===========  ============
h_valid, h_data                                 clk        400 ps
rx_valid, rx_data, rx_block                     clk        450 ps
other clk ports, scan ports of chains 0 to 14   clk        400 ps       400 ps
APB ports, scan ports of chain 15               pclk       2.5 ns       2.5 ns
every port in the shift mode                    clk, pclk  3.0 ns       3.0 ns
==============================================  =========  ===========  ============

The macro was timed with 5% derates on cell and net delays and 10% on the
SRAMs. In the models, the setup and hold arcs already include these derates,
while the clock-to-output arcs carry none. The top level must derate the
instance like any other cell and must not exempt it. The model check of
section 2 was run in that way.

In a trial on a routed database before run 4, flat top-level timing that read
the macro's SPEF with ``-path`` under a wrapper lost some wires of the port
nets, which moved the arcs by up to 6.2 ps (scan_out[5]). Flat top timing
should read the parasitics with the macro's port nets joined to the top-level
nets that continue them.

4. Power
========

The power and drop figures come from sign-off run 14 at the typical corner
(0.70 V, 25 C), with the activity of the testbench's sustained workload run
at each grade's clock (28.9 us of simulated time at 1.0 GHz, 26.4 us at
1.1 GHz). The activity comes from a simulation without cell delays, so
glitch power is left out. Each SRAM is counted at what its Liberty view
gives for the workload plus the 3 mW of active power at which the
specification's drop limit takes an SRAM. The power of one instance is
given in the next table, with that of release 1.2 (run 12).

======================================  ===========  ===========  ====================  ====================
Figure                                  1.1 GHz      1.0 GHz      Release 1.2, 1.1 GHz  Release 1.2, 1.0 GHz
======================================  ===========  ===========  ====================  ====================
Workload power                          43.68 mW     42.60 mW     43.60 mW              42.53 mW
SRAMs, ten                              32.62 mW     32.50 mW     32.62 mW              32.51 mW
of which 3 mW added to each SRAM        30.00 mW     30.00 mW     30.00 mW              30.00 mW
Standard cells                          11.05 mW     10.09 mW     10.98 mW              10.02 mW
of which the clock network              1.65 mW      1.50 mW      1.64 mW               1.50 mW
of which the registers                  2.58 mW      2.35 mW      2.56 mW               2.34 mW
of which the logic                      6.83 mW      6.24 mW      6.77 mW               6.18 mW
Two instances                           87.4 mW      85.2 mW      87.2 mW               85.1 mW
======================================  ===========  ===========  ====================  ====================

The goal of at most 50 mW holds at both grades. The ECO adds 0.08 mW at
1.1 GHz and 0.07 mW at 1.0 GHz to release 1.2, most of it in the logic.
As in release 1.2, 27.1% of the cells are SLVT, and the leakage, which the
rows above include, stays at 1.48 mW at both grades. The SRAM clocks are
gated inside the macro, so an SRAM's clock pin draws power only in the
cycles after it is accessed.

The drop analysis takes each instance's power from the same run, and the
macro is fed from its M9 pins alone with ideal supplies there. The drop
inside the macro and the share left to the modem are given in the next
table for each grade.

================================  =================  ================  =================  ================
Figure                            VDD, 1.1 GHz       VSS, 1.1 GHz      VDD, 1.0 GHz       VSS, 1.0 GHz
================================  =================  ================  =================  ================
Static drop inside the macro      0.96% (6.7 mV)     0.90% (6.3 mV)    0.88% (6.2 mV)     0.90% (6.3 mV)
Worst point                       leaf clock buffer  G buffer, bank 3  leaf clock buffer  G buffer, bank 3
Left for the modem's grid         2.04% (14.3 mV)    2.10% (14.7 mV)   2.12% (14.8 mV)    2.10% (14.7 mV)
Release 1.2, drop inside          0.96% (6.7 mV)     0.90% (6.3 mV)    0.88% (6.1 mV)     0.89% (6.3 mV)
================================  =================  ================  =================  ================

The drop is within 0.01% of release 1.2's on every rail. At 1.0 GHz the
worst VDD point is now the leaf clock buffer that is worst at 1.1 GHz,
where release 1.2 had it in bank 2 of the H buffer.

The limit of 3% on each rail is divided between the levels, because their
drops add. The modem's grid must deliver the supply to the macro's M9 pins
within the rest, which is 3% less the macro's own drop: at 1.1 GHz 2.04% of
VDD and 2.10% of VSS. The power and the drop rest on the SRAM model and are
estimates (section 9).

5. Ordering contract
====================

The macro relies on two rules at its links, which it does not check
(interface specification, section 4.3). In one direction, a vector that needs
an estimate is offered only after that estimate's first column has been
accepted. In the other, a block's next estimate is offered only after the
last vector that needs the old one has been accepted.

A source that breaks either rule gets a defined result, and the links never
hang. A vector offered before the first column of its estimate is equalized
with the filter that is valid at its acceptance, or, when the block has no
valid filter, gives an all-zero output that counts in COUNT_ZERO. A vector
accepted after the first column of the next estimate waits for that estimate
and is equalized with the new filter. It gives an all-zero output if that
estimate is dropped.

6. Resets and configuration
===========================

Both resets are synchronous and active low, and each acts on its own domain
only. The top level drives each from a register on the same clock and keeps
that clock running while the reset is low. A low pulse of one cycle on
``rst_n`` resets the core. In release 1.6 no port accepts a transfer while
the logic behind it is in reset; earlier revisions take one more column and
vector at the edge after the first low sample (interface specification,
section 7). At power-up both resets start low, and ``rst_n`` rises only
after ``presetn`` has been sampled low at two edges of ``pclk``.

After ``rst_n`` the core holds no configuration. The APB side sends it again,
and ``h_ready`` and ``rx_ready`` can rise within 64 core cycles of the first
edge that samples ``rst_n`` high, at either grade (the testbench's
``core_reset`` run checks this bound at 1.0 and at 0.909 ns). The handshake
runs on ``pclk``, so the configuration itself arrives within 25 ns, which is
25 core cycles at 1.0 GHz and 28 at 1.1 GHz. The APB registers keep their
values.

``presetn`` alone resets CONTROL and MODULATION, and the APB side then sends
this reset configuration to the core. The core keeps its per-block state and
counters, but it runs with ``enable`` 0, and both links stop at the next
transfer until software writes CONTROL again.

The APB slave has no wait states. Every access completes whatever the state
of the core, and an access never hangs. Section 6 of the interface
specification gives each case.

6.1 Registers seen by software
------------------------------

Release 1.3 adds a count of clipped filter estimates and a sticky error bit
for the same event, and changes the identifier. The register map is given in
section 7 of the interface specification, and the registers that differ
between the revisions are given in the next table.

=======  ================  ==============  ==================================  ===============================
Offset   Register          Field           Release 1.3                         Releases 1.0 to 1.2
=======  ================  ==============  ==================================  ===============================
0x000    ID                [31:0]          0x464D0002                          0x464D0001
0x010    ERRORS            [6] filter_sat  sticky, reset 0                     reads 0
0x02C    COUNT_FILTER_SAT  [15:0]          clipped estimates written, reset 0  not mapped, an access gives
                                                                               ``pslverr``
=======  ================  ==============  ==================================  ===============================

COUNT_FILTER_SAT and ERRORS[6] record the same event, the last row written
of an estimate in which saturation clipped a stored value of the filter
computation (block specification, sections 4 and 9.1). The counter
saturates at 0xFFFF. Both are cleared by CLEAR and by a core reset, and the
core keeps them through an APB reset, as it does the other counters and
error bits. Software that serves more than one release should read ID
first, because an access to 0x02C gives ``pslverr`` on releases 1.0 to 1.2.
Every other register behaves as in release 1.2.

7. Scan
=======

The macro has 16 scan chains for the modem's test logic, and chain i runs
from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk``
flip-flops and shift on ``clk``, and chain 15 holds the ``pclk`` flip-flops
and shifts on ``pclk``, so no chain mixes the clocks. The scan ports of
chains 0 to 14 are timed against ``clk`` and those of chain 15 against
``pclk`` (section 3). The scan_in pins lie together at the west end of the
north edge (x from 2.0 to 2.8 um) and the scan_out pins at x = 110.7 to
114.0 um, on M5 and M7.

The scan flip-flop (SDFH) has only an inverted output, so the data inverts
at every flip-flop of a chain. Repair also left inverters on the scan path
of every chain, some of them shared with the logic. A bit that enters at
``scan_in[i]`` is inverted once at each flip-flop and once at each inverter,
and a chain inverts from pin to pin when that count is odd. The scan check
traced the chains in the routed netlist of run 14 and shifted a pattern
through every chain at 10 ns. The chains of run 14 are given in the next
table, with the inverters on each scan path outside the flip-flops.

=====  =====  ==========  =========  =================
Chain  Clock  Flip-flops  Inverters  scan_out inverted
=====  =====  ==========  =========  =================
0      clk    483         0          yes
1      clk    505         4          yes
2      clk    483         4          yes
3      clk    483         18         yes
4      clk    482         10         no
5      clk    488         4          no
6      clk    483         4          yes
7      clk    482         22         no
8      clk    483         48         yes
9      clk    482         37         yes
10     clk    483         14         yes
11     clk    483         2          yes
12     clk    482         22         no
13     clk    482         10         no
14     clk    497         4          yes
15     pclk   158         2          no
=====  =====  ==========  =========  =================

A rebuild of the layout can change the inverters, so the test patterns take
the inversion of each stage from the routed netlist that is handed over.
The 60 flip-flops that release 1.3 adds join the chains next to flip-flops
of their own module. Against release 1.2 (run 12) chain 1 grew by 23
flip-flops, chain 5 by 6, chain 14 by 14 and chain 15 by 17, and the other
chains kept their lengths. Every chain has as many inverters as in release
1.2. Chains 1 and 15 gained an odd number of flip-flops, so their inversion
from pin to pin changed. ``scan_out[1]`` is now inverted and
``scan_out[15]`` is not, and patterns written for release 1.2 must be
adjusted for both.

``scan_en`` is 1 in the shift mode and must be 0 in the functional mode,
whose constraints hold it at 0. It also opens every clock gate, the SRAMs'
included, so that shift runs the SRAM clocks as release 1.0 did. In the
shift mode it is timed as an input of ``clk`` with the port budget of 3 ns
at 10 ns, to the 7,439 scan enables and the 109 clock gate test enables
(7,548 endpoints). ``make scan_enable`` gives the slack of these paths and
the transitions on the routed database of run 14 with sign-off's parasitics
and the shift constraints, each corner in a session of its own, in the next
table. The shift mode is the same at both grades but for the crossing
bound, which no ``scan_en`` path meets.

===========================================  =============  =============
Figure                                       SS             FF
===========================================  =============  =============
Worst setup slack                            +6,596 ps      +6,726 ps
Worst hold slack                             +51.6 ps       +33.1 ps
Worst transition at a scan enable            104.2 ps       62.4 ps
Worst transition at a clock gate enable      114.7 ps       76.7 ps
===========================================  =============  =============

On the release 1.2 database (run 12) the same report gave +6,596 and
+6,725 ps of setup and +51.0 and +32.3 ps of hold, with the same
transitions.

The worst setup path ends at the test enable of the sequencer's state gate
at both corners, and the worst hold path at a register of the H buffer at
SS and of the filter engine at FF. The transitions stay under the library
limit of 320 ps. The top level can therefore drive ``scan_en`` up to about 6.5 ns later than its 3 ns budget at
SS, and change it as early as the clock arrival at the macro's registers (a
minimum input delay of 0) with 33.1 ps of hold slack left at FF.

8. Latency and throughput
=========================

The latency constants are read over APB and do not change at run time. They
are given in the next table.

=======  ===============  =====  ======================================================
Offset   Register         Value  Meaning
=======  ===============  =====  ======================================================
0x030    FILTER_LATENCY   130    cycles from the engine's take of an estimate to its
                                 last row written
0x034    APPLY_LATENCY    13     cycles from a vector's acceptance to its output
0x038    ENGINE_INTERVAL  68     cycles between filter starts
0x03C    LANES            3      complex lanes of the filter engine
=======  ===============  =====  ======================================================

Release 1.3 keeps the latencies and cycle counts of release 1.2. In the
testbench's workload run of sign-off run 14, with H offered every cycle,
the 273 estimates of a slot take 18,630 cycles from the first column
accepted to the last row written, at both grades: 18.6 us at 1.0 GHz and
16.9 us at 1.1 GHz. The whole workload run takes 28,918.7 ns of simulated
time at 1.0 GHz and 26,358.7 ns at 1.1 GHz. The vector rate is 125 M
vectors a second at 1.0 GHz and 137.5 M at 1.1 GHz. The vector link takes
one vector every 8 cycles, and each output is offered 13 cycles after its
vector is accepted when the output link is free. While a vector waits for a pending estimate,
``rx_ready`` is 0, which holds back the vectors of every block behind it.

9. Figures that are estimates
=============================

The SRAM (``fakeram_256x128``) is an abstract. Its LEF gives the outline and
pins, the GDS holds it as a black box of those pins, and its Liberty view is
a typical one, which the slow and fast corners share with a derate of 10%
each way. The figures that rest on it are estimates, as the next table gives.

=====================================  ======================  ==========================================
Figure                                 Given in                Basis
=====================================  ======================  ==========================================
Workload power and the SRAM share      section 4               the typical view's SRAM power plus 3 mW
                                                               for each SRAM
Static drop and the share left to      section 4               the SRAM currents of that power, drawn at
the modem                                                      the SRAM supply pins of the LEF
Setup and hold of every path to or     block specification,    the typical view at SS and FF, with a
from an SRAM (stages E1, A2 and A3)    section 11              derate of 10%
DRC and LVS over the SRAMs             section 2               a black box with the LEF pins, nothing
                                                               inside it checked
=====================================  ======================  ==========================================

The timing models' arcs start or end at the macro's port registers and pass
through no SRAM, and the outline, pins and supply straps come from the
layout itself, so these figures do not rest on the SRAM model.


10. Portrait derivative
=======================

Release 1.4 adds a derivative of the macro for a modem floorplan in which
the detector sits between the FFT buffer and channel estimator to its south
and the demapper to its north. It has the function, ports, registers seen by
software, cycle counts and constraints of release 1.3 in an outline of
163.62 x 245.43 um (40,157 um2, height over width 1.500), and is placed in R0
(N). Release 1.3 stays as it is, and a modem uses one of the two. The
figures of this section come from run 16, which the run 16 record
describes, and the outline and floorplan are given in section 16 of the
block specification.

10.1 Pins and supply straps
---------------------------

The pins are placed by edge as the next table gives. The H link and the
received vectors enter at the south edge and the output leaves at the north
edge, each in the logic strip at the west end of the edge, and the east
edge has no pins. Each bus runs in bit order from west to east.

=====  ===========================================  =====  =======  ======================
Edge   Ports                                        Pins   Layers   Span (um)
=====  ===========================================  =====  =======  ======================
South  H link and received vectors                  237    M5, M7   x from 2.17 to 47.87
North  equalized output link                        162    M5, M7   x from 2.22 to 47.82
West   clocks, resets, APB, scan_en, scan ports     118    M4, M6   y from 9.04 to 236.37
=====  ===========================================  =====  =======  ======================

On the west edge ``clk`` lies at y = 161.17 um, ``rst_n`` at 160.48 um,
``scan_en`` at 159.76 um, and ``pclk`` and ``presetn`` at 93.66 and
94.35 um, with the APB pins between them. The scan pairs of chains 0 to 14
stand every 16.22 um from y = 9.0 um, and chain 15's pair at 92.27 um.

The supply mesh is that of the base on the new outline. Its M9 straps run
the full height, 15 of each net, VSS from 3.18 to 4.38 um up to 154.38 to
155.58 um and VDD from 8.58 to 9.78 um up to 159.78 to 160.98 um, so the
west edge lies 3.78 um west of the centre of a modem VSS strap in R0, as
for the base. The orientation table of section 1.1 holds for the derivative
with its own pin edges.

10.2 Views by configuration
---------------------------

The derivative is synthesized afresh, so its netlist and timing models are
not those of release 1.3, although its module and Liberty cell keep the name
``fuzhou_mmse``. Its views stand in ``views/portrait/``, and every file and
library name carries ``fuzhou_mmse_portrait``, so that a top level cannot
read them in place of the views of release 1.3 unnoticed. A top level reads
the views of one configuration only, since both define the cell
``fuzhou_mmse``. The views that serve each configuration are given in the
next table.

====================================  ==========================  ==============================================  ==========================================
Configuration                         Layout                      Abstract                                        Timing models (library names)
====================================  ==========================  ==============================================  ==========================================
``fuzhou_mmse``,                      release 1.2                 ``views/fuzhou_mmse.lef``                       ``views/fuzhou_mmse_ss.lib``, ``_ff.lib``
``fuzhou_mmse_g1100``                                                                                             (``fuzhou_mmse_ss``, ``fuzhou_mmse_ff``)
``fuzhou_mmse_eco1``,                 release 1.3, ECO on         ``views/fuzhou_mmse.lef``                       ``views/release_1_3/fuzhou_mmse_ss.lib``,
``fuzhou_mmse_eco1_g1100``            release 1.2                                                                 ``_ff.lib`` (``fuzhou_mmse_ss``,
                                                                                                                  ``fuzhou_mmse_ff``)
``fuzhou_mmse_portrait``,             release 1.5 part A,         ``views/portrait/fuzhou_mmse_portrait.lef``     ``views/portrait/fuzhou_mmse_portrait_ss.lib``,
``fuzhou_mmse_portrait_g1100``        portrait with spare cells                                                   ``_ff.lib`` (``fuzhou_mmse_portrait_ss``,
                                                                                                                  ``fuzhou_mmse_portrait_ff``)
``fuzhou_mmse_portrait_eco2``,        release 1.5 part B,         ``views/portrait_eco2/``                        ``views/portrait_eco2/``
``fuzhou_mmse_portrait_eco2_g1100``   metal-only ECO on part A    ``fuzhou_mmse_portrait_eco2.lef``               ``fuzhou_mmse_portrait_eco2_ss.lib``, ``_ff.lib``
                                                                                                                  (``fuzhou_mmse_portrait_eco2_ss``,
                                                                                                                  ``fuzhou_mmse_portrait_eco2_ff``)
``fuzhou_mmse_portrait_eco3``,        release 1.6, new layout     ``views/portrait_eco3/``                        ``views/portrait_eco3/``
``fuzhou_mmse_portrait_eco3_g1100``   of the portrait             ``fuzhou_mmse_portrait_eco3.lef``               ``fuzhou_mmse_portrait_eco3_ss.lib``, ``_ff.lib``
                                                                                                                  (``fuzhou_mmse_portrait_eco3_ss``,
                                                                                                                  ``fuzhou_mmse_portrait_eco3_ff``)
====================================  ==========================  ==============================================  ==========================================

The views of release 1.4's portrait, without spare cells, are those of its
commit (2502581); ``views/portrait/`` now holds those of part A, whose
abstract is the same file. ``make portrait_views`` writes the derivative's netlist, parasitics, GDS and
constraint files into its build folder under the same prefix
(``fuzhou_mmse_portrait_func_g1100_ss.sdc`` and so on), in the sessions of
section 2. The view checks of section 2 ran on the derivative's views
(``make portrait_checks``): the largest model error was -0.70 ps at SS
(``paddr[3]``, setup) and -0.58 ps at FF (``paddr[10]``, setup) over 1,900
arcs, and each constraint file agreed with its source within 0.5 ps at every
endpoint.


10.3 Clocks, power and drop
---------------------------

The derivative's timing at the boundary follows section 3, with its own
figures. The insertion delay of ``clk`` at SS is 168.9 to 224.6 ps, against
230.9 to 297.6 ps in release 1.3, because ``clk`` enters on the long west
edge beside the band, and the 98 groups of registers behind clock gates lie
within 18.5 ps of each other. The port budgets count from the mean clock
arrival as for the base, and the worst input path, from ``h_valid``, has
+106.2 ps at SS at 0.909 ns.

The workload power at TT is 42.09 mW at 1.0 GHz and 43.12 mW at 1.1 GHz,
0.51 and 0.56 mW under release 1.3, of which the ten SRAMs take 32.50 and
32.62 mW as in release 1.3. The static drop is 0.85% on VDD and 1.09% on
VSS at 1.0 GHz, and 0.94% and 1.19% at 1.1 GHz, on the same basis as
section 4, so the modem is left 1.81% on VSS at the 1.1 GHz grade.

11. Spare cells and the metal-only ECO
======================================

Release 1.5 gives the portrait 62 islands of spare cells (part A) and makes
the revision 0x464D0003 of the interface specification on that layout in
metal and vias alone (part B). Both keep the outline, pins, supply straps,
abstract and clock entry of release 1.4, so a top level that placed the
portrait places either without change. The spare plan and the ECO's
gate-level plan are sections 17 and 18 of the block specification.

11.1 Choosing the revision
--------------------------

Release 1.6 reads ID 0x464D0004. Its input links close at the first edge
that samples ``rst_n`` low, so the H source and the vector source hold a
word offered during a core reset until the configuration has returned, and
an estimate that its source abandons is dropped 1,024 core cycles after its
latest column, which releases a vector that waits for it (interface
specification, sections 5 and 6.1). Its layout is new, with the outline,
pins, supply straps and abstract of part B, so a top level that placed part
B places it without change and reads the views of ``views/portrait_eco3/``.
Part B reads ID 0x464D0003, and its STATUS.busy is also 1 while the H port
holds an incomplete estimate (interface specification, section 7). Software
for part B waits at most 50 us for busy to read 0 before a core reset or a
change of MODULATION, since an estimate that its source abandons holds busy
at 1, and may then reset the core. Part A reads 0x464D0002 and behaves as
release 1.3. A top level that uses part B reads the views of
``views/portrait_eco2/`` under their own library names.

11.2 Masks and later changes
----------------------------

Part B differs from part A only on the layers V1 to M6 of the GDS (run 19
record), so a part B wafer needs the metal and via masks of those layers
alone. Its base layers, supply mesh and clock tree are those of part A,
which CI holds to the checksums of its signed-off build. Part B uses seven
spares in three islands, and the other 737 spares stay available for a
later change: 59 whole islands of two inverters, two NAND2, two NOR2, an
AOI22, an OAI22, an XOR2, a buffer and a scan flip-flop, and what is left
of the three, with every logic cell within 15 um of an island. A change that
uses a spare flip-flop must join it to the clock tree and to a scan chain
in metal (block specification, section 17.5).
