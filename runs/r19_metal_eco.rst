..
   ===========================================================================
   r19_metal_eco.rst : part B of release 1.5, metal-only ECO on part A
   ===========================================================================

==================================================
Run 19: metal-only ECO on part A, sign-off passed
==================================================

1. Run
======

Run 19 is part B of release 1.5: the revision 0x464D0003 of the interface
specification (section 7), made in metal and vias on the routed, filled
database of run 18 with the seven spares of the gate-level plan (block
specification, section 18). The plan was written before the ECO was run,
and its file ``flow/portrait_eco2/plan.tcl`` drives the ECO stage and the
spare check alike. ``make eco2_gds eco2_views eco2_synth`` made the
database, its views and the reference netlist (the patched sources
synthesized with the base script, 48,157 cells), and the complete sign-off
command ran with ``--record`` in ``fuzhou_mmse_portrait_eco2`` (1.0 ns) and
``fuzhou_mmse_portrait_eco2_g1100`` (0.909 ns) side by side on 6 cores
each, with the flow of commit c36f3f3.

The ECO stage is a scratch session read from part A's routed DEF. It takes
each planned spare input off its island's tie net, connects the spares and
moves the two cut pins to the spares' outputs, checks that the nets that
change are exactly the 18 of the plan, and turns the wiring of every other
net (58,062 nets, 1,225,006 shapes) into special wiring, which the router
neither rips up nor moves. Global and detailed routing then route the 18
nets alone: 264 um of wire and 216 vias, no violation, 3.6 s. A splice
step puts their statements into a copy of part A's DEF, whose every other
line stays as it was, and a final session reads that DEF and writes the
database, netlist, parasitics and reports. No cell is added, removed,
moved or resized, fill included. The picture ``doc/layout_eco2.png``
(``make eco2_picture``) marks the seven used spares in blue.

2. Attempts
===========

Two checks failed on the way and were fixed before the recorded run.

- The sign-off bench rejected the first bench patch: it reached inside the
  core for the snapshot assertion of review row M7, and it had 14 runs
  where 12 are allowed. The new cases now ride as chained tests in the runs
  of ``core_reset`` and ``registers`` and check through ports and APB
  alone, and the assertion runs in an own wrapper that probes the core
  (``make eco2_busy``), since sign-off also runs its bench on the routed
  netlist.
- The spare check on the ECO database first flagged the used NAND2 of
  island 5, whose inputs load the column count's QN nets, which also feed
  the next scan input. The check now fails only on a spare that drives a
  scan net.

3. Figures
==========

The figures are those of sign-off at both grades, against part A (run 18).

=========================================  ========================  ========================
Figure                                     Run 18 (part A)           Run 19 (part B)
=========================================  ========================  ========================
Spares used                                none                      7 of 744, in islands 5,
                                                                     23 and 25
Cells added, removed, moved, resized       n/a                       0, 0, 0, 0
Nets routed again                          n/a                       18, the plan's count
Frozen items                               n/a                       10 of 10: base layers,
                                                                     clock tree, ports, pins,
                                                                     pin order, outline, V7,
                                                                     M8, V8, M9 unchanged
Setup, functional, SS, 1.0 / 1.1 GHz       +138.9 / +47.9 ps         +138.9 / +47.9 ps
Setup, functional, TT, 1.0 / 1.1 GHz       +277.6 / +186.6 ps        +278.4 / +187.4 ps
Setup, functional, FF, 1.0 / 1.1 GHz       +345.7 / +254.7 ps        +345.5 / +254.5 ps
Setup, scan shift, SS, 1.0 / 1.1 GHz       +819.7 / +728.7 ps        +819.7 / +728.7 ps
Hold, SS / TT / FF, both modes             +9.2 / +10.1 / +4.6 ps    +7.9 / +10.6 / +4.6 ps
Stage slack at 0.909 ns, routed            29.4 to 257.8 ps          29.4 to 257.8 ps
Power at TT, 1.0 / 1.1 GHz                 42.371 / 43.433 mW        42.372 / 43.433 mW
Static drop VDD / VSS, 1.0 GHz             0.87 / 0.84%              0.87 / 0.84%
Static drop VDD / VSS, 1.1 GHz             0.95 / 0.84%              0.95 / 0.84%
Wire length                                477,901 um                478,054 um
=========================================  ========================  ========================

The changed paths keep their margins in the flow's timing at 0.909 ns: the
snapshot's busy bit (``u_apb_regs.status_data[86]``) has +371.1 ps of setup
at SS (+451.4 ps before) and +76.2 ps of hold at FF, and the read data bit 0
(``u_apb_regs.prdata[0]``) +1,958.2 ps of setup and +18.3 ps of hold (+46.5
ps before), the hold now through the new term from ``paddr[5:2]``. Hold at
SS falls by 1.2 ps on its worst path, ``rx_data[93]`` to
``u_apply.port_data[93]``, whose cells and wires the ECO left as they were;
the cause was not traced.

Sign-off passed in both configurations with 31 checks. Equivalence and the
RTL check proved the routed netlist with its spares equal to the patched
sources' synthesis and RTL. The bench passed its 12 runs at both periods,
the mutants check kept the two survivors of earlier releases and none in
the changed code, and the planted faults ``eco2_old_id`` (the ID of
release 1.3 kept in the ECO's copy) and ``eco2_active_moved`` (an active
shape moved in the ECO's GDS) were both caught.

4. Masks
========

``make eco2_masks`` compares the ECO's GDS with part A's layer by layer.
The ten layers of the next table changed, all at or above V1; no layer
below M1 changed, and M1 itself is unchanged, since the router reaches the
spares' M1 pins from V1.

=======  ==========  ==============  ==============  =================
Layer    GDS         Shapes, part A  Shapes, part B  XOR area (um2)
=======  ==========  ==============  ==============  =================
V1       21/0        2,814,627       2,814,635       0.017
M2       20/0        785,681         785,715         0.551
V2       25/0        272,756         272,772         0.021
M3       30/0        553,835         553,887         0.798
V3       35/0        99,498          99,518          0.014
M4       40/0        229,566         229,602         0.863
V4       45/0        68,038          68,040          0.003
M5       50/0        135,893         135,901         2.432
V5       55/0        23,937          23,939          0.002
M6       60/0        53,200          53,203          0.140
=======  ==========  ==============  ==============  =================

The ECO costs ten masks. The report was seen to fail once, on a copy of the
ECO's GDS with one active shape of a placed cell moved: it reported
"masks: FAIL, 9 layers changed, 1 below M1: Active drawing 11/0". Its own
test (``tests/masks/run.sh``) also showed it pass a moved M2 segment and
fail on a layer that the kit does not name.

5. Own checks
=============

The spare check passed on the ECO database with the plan's seven spares
set aside: 62 islands, worst distance 13.35 um. The busy hand-over check
(``make eco2_busy``) ran the bench's 12 runs in the probing wrapper and
found busy at 1 at every snapshot load between an estimate's first column
and its last filter row: 5,408 loads over 2,240 estimates. On release 1.3's
RTL the same wrapper fired in the run ``registers+incomplete`` (a load of
busy 0 at cycle 18,986, first column at 17,875, last row at 19,147). The
stage report at 0.909 ns gave 17 stages positive, 29.4 to 257.8 ps.

6. Weaknesses
=============

- The snapshot assertion samples busy at the snapshot's loads, about one
  every 30 core cycles, so a one-cycle gap is found only when a load falls
  on it; release 1.3's gap was caught at 0.909 ns and missed at 1.0 ns in
  the run ``apb_reset``.
- The assertion covers estimates that complete; a dropped, discarded,
  reset or abandoned estimate is checked through STATUS reads alone.
- The bench does not reach a core reset on the same edge as a fourth
  column, an APB reset during an open estimate, or the 50 us wait after one
  or three abandoned columns (two are run).
- The ECO's plan names nets that repair made (``net4868`` to ``net4871``),
  which only the frozen check of part A keeps stable.
- The ``rebuilt`` check of this run compared the committed views with views
  that the working build had kept from the first ECO database, and passed
  on two stale files; run 20 found them (run 20 record).
