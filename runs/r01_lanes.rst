.. 
   ===========================================================================
   r01_lanes.rst : first synthesis and placement, choice of LANES
   ===========================================================================

==========================================
Run 1: first synthesis and placement
==========================================

1. Runs
-------

The whole RTL was synthesized at LANES = 2, 3 and 4 and taken through the
floorplan, power grid, scan replacement, global placement, scan stitching and
placement repair at the slow corner. Each value of LANES had its own core,
sized by the rule of section 14.1 of the block specification. The runs were
made on the RTL before the commit that set LANES = 3, and the committed
settings now hold the core for LANES = 3. Timing is with ideal clocks and wires
estimated from placement. No clock tree, routing, hold repair or fast corner
was run.

2. Cells by unit
----------------

The synthesized cell counts are given by unit in the next table. The buffers
include their five SRAMs, and the top level holds the pin registers, the
reset pipeline and the logic that synthesis moved across unit borders.

====================  ========  ========  ========
Unit                  LANES 2   LANES 3   LANES 4
====================  ========  ========  ========
u_h_port                   360       367       358
u_h_buffer                 859       860       858
u_sequencer              6,921     6,960     6,916
u_filter_engine         20,764    28,477    38,614
u_g_buffer                 226       218       216
u_apply                  8,619     8,599     8,476
u_apb_regs                 551       539       536
top level                  768       788       776
Total                   39,068    46,808    56,750
====================  ========  ========  ========

Each lane adds about 7,700 cells at LANES = 3 and 10,000 at LANES = 4,
where the synthesized engine grows its lanes from 5,780 to 6,600 cells to
keep the clock. The filter engine alone was synthesized first, with 20,334,
27,261 and 38,102 cells.

3. Results
----------

The synthesis and placement figures are given in the next table. Placed cells
leave out taps and SRAMs and include the port buffers, the scan_en tree and
the repair buffers.

=============================  ================  ================  ================
Figure                         LANES 2           LANES 3           LANES 4
=============================  ================  ================  ================
Registers                      7,091             7,504             7,917
Synthesized cell area (um2)    5,660             6,679             7,732
Synthesized slack (ps)         +2                +1                -56
Placed cells                   42,031            50,738            60,653
Placed cell area (um2)         6,430             7,571             8,659
SLVT share of placed cells     10.6%             10.9%             15.3%
Die (um)                       240.73 x 161.19   247.21 x 165.78   254.12 x 170.10
Placed utilization             54.4%             54.4%             54.1%
WNS after repair (ps)          +36.8             +28.7             +52.6
TNS after repair (ps)          0                 0                 0
=============================  ================  ================  ================

LANES = 3 comes nearest the planned 50,000 placed cells and was chosen. It
also gives the shortest engine latency that two contexts allow at its
interval (130 cycles against the bound of 160). At LANES = 4
synthesis missed the clock by 56 ps on a path from h_data into the H port,
which placement repair then closed.

4. Stage times
--------------

The stages of the LANES = 2 run took the times below, with 8 threads.

==================  ========
Stage               Time (s)
==================  ========
Synthesis           17
Floorplan           2
Power grid          under 1
Scan replacement    2
Global placement    13
Scan stitching      1
Placement repair    8
Equivalence         26
Early sign-off      183
Floorplan check     2
==================  ========

5. Rows in the SRAM channels
----------------------------

The first floorplan kept the channels free of rows and cells under hard
placement blockages, as the channels are narrower than 14 um. Placement
repair then missed the clock by 915 ps. The worst paths ran from the engine's
write port to the address pins of the G buffer SRAMs, which lie at the far
end of the channel, 80 um below the logic band::

   169.3  829.6 ^ rebuffer3238/Y (INVx1_ASAP7_75t_SL)
   259.8 1279.2 v rebuffer4543/Y (INVx1_ASAP7_75t_SL)
   156.6 1676.3 ^ rebuffer4547/Y (INVx1_ASAP7_75t_SL)
    30.8 1835.2 ^ u_g_buffer.g_bank[1].u_sram.u_ram/addr_in[3] (fakeram_256x128)
  -915.2   slack (VIOLATED)

The repair placed its buffers where the nearest rows were, in the 10.6 um
space at the east end of the row, and the wire went there and back. The
channels now keep their rows, tapped by end caps, with a soft blockage that
keeps global placement out, so that repair can put the drivers beside the
pins. The table compares the two runs.

========================  =================  ==================
Figure                    Channels blocked   Channel rows kept
========================  =================  ==================
WNS (ps)                  -915.2             +36.8
TNS (ps)                  -36,149            0
Cells in the channels     0                  481
========================  =================  ==================

6. Checks
---------

The placed netlist of LANES = 2 was proved equal to the RTL, with scan_en
held at 0 and the scan outputs left out. The early sign-off run passed its
lock, tap, constraint and exception checks in both modes. The floorplan check
passed all 15 of its checks. On a copy of the placed design with one G
buffer SRAM turned to R0, it failed three of them (the SRAM row, a channel
without its blockage, and 3,200 cells on an SRAM) and stopped the build.

The bench, coverage and mutant runs of the continuous integration were not
run here. The clock tree, hold at the fast corner, routing, the static drop
and the stage table of section 11 were not checked, and the stage-window
check waits for that table.
