..
   ===========================================================================
   integration.rst : fuzhou_mmse in the modem top level
   ===========================================================================

=============================
Fuzhou-MMSE integration notes
=============================

1. Macro
========

``fuzhou_mmse`` is a hard macro of 247.212 x 165.78 um, of which the modem
places two instances, one for each 100 MHz carrier. The ten SRAMs lie along
the south edge and the logic in a band above them. The signal pins sit beside
that band, and the south edge has none. The pins are placed by edge as the
next table gives, with their spans in macro coordinates.

=====  ===========================================  =====  =======  =====================
Edge   Ports                                        Pins   Layers   Span (um)
=====  ===========================================  =====  =======  =====================
West   H link and received vectors                  237    M4, M6   y from 87.3 to 163.7
East   equalized output link                        162    M4, M6   y from 92.5 to 120.7
North  clocks, resets, APB, scan_en, scan ports     118    M5, M7   x from 2.0 to 245.2
=====  ===========================================  =====  =======  =====================

Signals use M1 to M7 only. The supply mesh inside the macro is M8
(horizontal) and M9 (vertical), and the VDD and VSS pins are its M9 straps,
which run the full height of the macro. Each strap is 1.2 um wide with a
pitch of 10.8 um for each net, and the VDD and VSS straps alternate 5.4 um
apart. The first VSS strap starts at x = 3.18 um and the first VDD strap at
x = 8.58 um, which gives 23 VSS and 22 VDD straps.

The abstract blocks M1 to M8 over the whole outline and leaves M9 open apart
from the pins. The top level therefore routes nothing over the macro except
M9 straps that continue its supply mesh onto the pins, and its M8 straps stop
at the macro edge. The instance is placed so that the pin straps fall on the
x positions of the modem's M9 straps.

2. Hand-off views
=================

``make views`` writes the views from the routed database. The views are
listed in the next table.

==================  ==============================  ===============================================
View                File                            Content
==================  ==============================  ===============================================
Abstract            ``fuzhou_mmse.lef``             outline, pins, obstruction of M1 to M8
Timing model, SS    ``fuzhou_mmse_ss.lib``          0.63 V, 100 C, with supply pins
Timing model, FF    ``fuzhou_mmse_ff.lib``          0.77 V, 0 C, with supply pins
Netlist             ``fuzhou_mmse.v``               routed netlist with scan and clock tree
Parasitics          ``fuzhou_mmse.spef``            extracted from the routed layout
Layout              ``fuzhou_mmse.gds``             standard cells drawn, SRAMs as abstracts
Constraints         ``func.sdc``, ``shift.sdc``     functional and scan shift modes
Model constraints   ``views.sdc``                   ``func.sdc`` without its driving cells
==================  ==============================  ===============================================

Each timing model is written in a session that loads its corner alone,
because with both corners loaded the fast model took the slow corner's
minimum period and some of its setup arcs. The models are written from
``views.sdc``, which reads ``func.sdc`` from the same directory and drops the
driving cells. The top level times its drivers of the macro's inputs itself,
and the clock port's driver is not counted twice. The constraint files must
stay together.

The GDS holds each SRAM as an abstract, a black box of its outline with the
pins of its LEF, and the SRAM model has a typical view only. Figures that rest
on that model (power, IR drop and the timing of the SRAM paths) are
estimates.

``make check_views`` times the routed netlist with its parasitics flat, and
the model as an instance in a top level that carries the ports straight to
it, with the same constraints. It compares every setup, hold and output arc
of both and allows 5 ps or 2%, whichever is larger. The results are given in
the next table.

=======  =====  ===============  ==============================
Corner   Arcs   Largest error    Arc
=======  =====  ===============  ==============================
SS       1,900  +0.60 ps         eq_valid, output, falling
FF       1,900  +0.64 ps         pwdata[0], setup, rising
=======  =====  ===============  ==============================

3. Clocks and timing at the boundary
====================================

``clk`` and ``pclk`` have no phase relation. Every crossing between them lies
inside the macro and is closed there, and the models hold no arc between the
two clocks. In the shift mode both clocks run at 100 MHz. The clocks are given
in the next table, with the insertion delay from the pin to the registers for
a sharp edge at the pin. The delay grows with the transition at the pin, as
the models' tables give.

=====  ======  =====  ===================  ===================
Clock  Func    Shift  Insertion at SS      Insertion at FF
=====  ======  =====  ===================  ===================
clk    1.0 ns  10 ns  219 to 252 ps        128 to 152 ps
pclk   5.0 ns  10 ns  65 to 73 ps          39 to 45 ps
=====  ======  =====  ===================  ===================

The models' arcs include this insertion delay. The top level's clock tree
must reach the macro's clock pins earlier than its own registers by about
these latencies. The input hold arcs are large and positive for the same
reason (eq_ready has about 157 ps at SS), and a tree that treats the clock
pin as an ordinary sink would need hold buffers on every input.

The macro was closed to the port budgets in the next table. Each delay is
counted from the mean clock arrival at the macro's port registers, with a
BUFx4 driving every input and 10 fF on every output. The uncertainty is
30 ps for setup and 10 ps for hold.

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

``func.sdc`` and ``shift.sdc`` take ``at_mean_arrival`` from a script of the
sign-off command, which they source by its absolute path
``/opt/signoff/sdc.tcl``. A session that reads these files needs that script
at the same path.

In a trial, flat top-level timing that read the macro's SPEF with ``-path``
under a wrapper lost some wires of the port nets, which moved the arcs by up
to 6.2 ps (scan_out[5]). Flat top timing should read the parasitics with the
macro's port nets joined to the top-level nets that continue them.

4. Power
========

The power and drop figures come from sign-off run 3 (run table) at the typical
corner, with the activity of the sustained workload. Each SRAM carries its
3 mW of active power on top of what its Liberty view states, and the ten
SRAMs account for 58.3 mW of the total. The macro is fed from its M9 pins
alone. The figures rest on the SRAM model and are estimates. They are given in the next table.

================================  ===========  ==========
Figure                            VDD          VSS
================================  ===========  ==========
Workload power                    70.3 mW
SRAMs in the workload power       58.3 mW
Static drop inside the macro      1.61%        1.52%
Left for the modem's grid         1.39%        1.48%
================================  ===========  ==========

The limit of 3% on each rail is divided between the levels, because their
drops add. The modem's grid must deliver the supply to the macro's M9 pins
within the rest, which is about 1.39% of VDD and 1.48% of VSS. The two
instances together draw about 141 mW.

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
``rst_n`` resets the core. No port accepts a transfer while the logic behind
it is in reset.

After ``rst_n`` the core holds no configuration. The APB side sends it again,
and ``h_ready`` and ``rx_ready`` can rise within 64 core cycles of the first
edge that samples ``rst_n`` high. The APB registers keep their values.

``presetn`` alone resets CONTROL and MODULATION, and the APB side then sends
this reset configuration to the core. The core keeps its per-block state and
counters, but it runs with ``enable`` 0, and both links stop at the next
transfer until software writes CONTROL again.

The APB slave has no wait states. Every access completes whatever the state
of the core, and an access never hangs. Section 6 of the interface
specification gives each case.

7. Scan
=======

The macro has 16 scan chains, and chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the
``pclk`` flip-flops, so no chain mixes the clocks. The scan flip-flop (SDFH)
has only an inverted output, and a chain with an odd number of flip-flops
inverts its data. The scan check traces the chains in the routed netlist and
shifts a pattern through every chain at 10 ns. It passes with the lengths
and polarities in the next table.

===========================================  =====  ===========  ========
Chains                                       Clock  Flip-flops   Inverts
===========================================  =====  ===========  ========
0, 2, 3, 6, 8, 10, 11, 14                    clk    483          yes
1, 4, 5, 7, 9, 12, 13                        clk    482          no
15                                           pclk   141          yes
===========================================  =====  ===========  ========

``scan_en`` is 1 in the shift mode and must be 0 in the functional mode. It
also opens every clock gate. Both modes treat it as a constant, so it is not
timed as a signal and should change only while the clocks are stopped.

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

In the testbench's workload run, with H offered every cycle, the 273
estimates of a slot take 18,630 cycles (18.6 us) from the first column
accepted to the last row written. The vector link takes one vector every 8
cycles, and each output is offered 13 cycles after its vector is accepted
when the output link is free. While a vector waits for a pending estimate,
``rx_ready`` is 0, which holds back the vectors of every block behind it.
