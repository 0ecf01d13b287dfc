..
   ===========================================================================
   runs.rst : table of the layout runs of fuzhou_mmse
   ===========================================================================

=====================
Fuzhou-MMSE run table
=====================

The table lists every run that decided something, with the stage it
reached. Slacks are in ps at the slow corner for setup and at the fast
corner for hold, from the flow's own timing unless the run went through
sign-off. Area is the standard-cell area in um2, taps and SRAMs aside, and
utilization counts cells, taps and SRAMs over the core.

===  ==============================  =========  ======  =======  ====  ========  ===  =====  ======  ======
Run  Change                          Stage      WNS     TNS      Hold  Overflow  DRC  Area   Util    Cells
===  ==============================  =========  ======  =======  ====  ========  ===  =====  ======  ======
1a   LANES = 2, channels blocked     placement  -915.2  -36,149  n/a   n/a       n/a  6,430  54.4%   42,031
1b   LANES = 2, channel rows kept    placement  +36.8   0        n/a   n/a       n/a  6,430  54.4%   42,031
1c   LANES = 3                       placement  +28.7   0        n/a   n/a       n/a  7,571  54.4%   50,738
1d   LANES = 4                       placement  +52.6   0        n/a   n/a       n/a  8,659  54.1%   60,653
2    LANES = 3, first routed design  sign-off   +46.5   0        +8.8  0         147  n/a    55.45%  56,018
3    grid stacks of four cut rows    sign-off   +37.3   0        +7.1  0         0    7,894  55.18%  54,775
4    placement margin 80 ps          sign-off   +43.6   0        +4.4  0         0    7,907  55.21%  54,935
5    leaf-net chains, 56% outline    sign-off   +42.8   0        +5.0  0         0    7,631  56.02%  51,439
6    chain order fixed               sign-off   +41.9   0        +4.5  0         0    7,625  56.01%  51,362
7    scan pins held to stripes       sign-off   +50.4   0        +5.1  0         0    7,643  56.06%  51,370
8    release 1.0, fresh clone        sign-off   +41.9   0        +4.5  0         0    7,625  56.01%  51,362
9    power of the release database   power      +41.9   0        +4.5  0         n/a  7,625  56.01%  51,362
10   SRAM clock gates, release 1.1   sign-off   +37.6   0        +3.9  0         0    7,650  56.07%  51,359
11   release 1.1, fresh clone        sign-off   +37.6   0        +3.9  0         0    7,650  56.07%  51,359
12a  0.909 ns, flow of release 1.1   tree       -52.6   -3,823   n/a   n/a       n/a  7,714  n/a     51,961
12b  12a, tree of SLVT buffers       tree       -48.5   -4,280   n/a   n/a       n/a  7,685  n/a     51,807
12c  12a, skew limit 10 ps           tree       -52.6   -3,823   n/a   n/a       n/a  7,714  n/a     51,961
12d  12a, repair price 10%           ECO        +49.5   0        +5.1  0         0    7,765  n/a     52,060
12e  12b and 12d, default placement  ECO        +36.8   0        +5.1  0         0    7,720  n/a     51,847
12f  12b and 12d, lane regions       tree       +19.8   0        n/a   n/a       n/a  7,905  n/a     54,478
12   12b and 12d, both grades        sign-off   +51.1   0        +2.5  0         0    7,754  56.34%  52,012
13   release 1.2, fresh clone        sign-off   +51.1   0        +2.5  0         0    7,754  56.34%  52,012
14a  ECO of 1.3, update aim 5 ps     ECO        +7.9    0        +5.3  0         0    7,813  n/a     52,516
14   ECO of 1.3, update aim 45 ps    sign-off   +52.8   0        +2.4  0         0    7,817  56.50%  52,587
15   release 1.3, fresh clone        sign-off   +52.8   0        +2.4  0         0    7,817  56.50%  52,587
16a  portrait, first floorplan       cts        +24.6   0        n/a   n/a       n/a  n/a    n/a     n/a
16b  north SRAM row on M4 grid       eco        +20.8   0        +4.9  0         0    n/a    56%     n/a
16   portrait derivative of 1.4      sign-off   +39.9   0        +4.6  0         0    7,771  55.97%  52,428
17   release 1.4, fresh clone        sign-off   +39.9   0        +4.6  0         0    7,771  55.97%  52,428
18a  spares fixed, tie net = cell    sign-off   +28.0   0        +4.6  0         0    7,882  56.25%  53,480
18b  spares fixed, nets renamed      sign-off   +28.0   0        +4.6  0         0    7,882  56.25%  53,480
18c  18b, incremental placement      route      -93.0   n/a      n/a   n/a       n/a  n/a    n/a     n/a
18   spares legalized, part A 1.5    sign-off   +47.9   0        +4.6  0         0    7,900  56.30%  54,075
19   metal-only ECO, part B 1.5      sign-off   +47.9   0        +4.6  0         0    7,900  56.30%  54,075
20   release 1.5, fresh clone        sign-off   +47.9   0        +4.6  0         0    7,900  56.30%  54,075
21   release 1.5, views remade       sign-off   +47.9   0        +4.6  0         0    7,900  56.30%  54,075
22   release 1.5, fresh clone        sign-off   +47.9   0        +4.6  0         0    7,900  56.30%  54,075
23   link repairs, 0x464D0004        sign-off   +35.1   0        +3.6  0         0    7,875  56.24%  53,858
24   release 1.6, fresh clone        sign-off   +35.1   0        +3.6  0         0    7,875  56.24%  53,858
===  ==============================  =========  ======  =======  ====  ========  ===  =====  ======  ======

Each run has a record of its own in this folder, titled by its number.
Runs 12a to 12f are the trials of the 1.1 GHz grade, each on the same
synthesized netlist at 0.909 ns and recorded in run 12's record, whose
figures come from rebuilds of each trial made after the release; their WNS
at the tree stage is the flow's worst slack of clk, and 12f's WNS is that of
its worst register stage. Run 12 is signed off at both grades on one
layout, and its WNS is that of the 1.1 GHz grade (+142.1 ps at 1.0 GHz).
Run 13 rebuilt run 12 byte for byte from a fresh clone and passed the
release bars in both configurations. Run 14 is the ECO of release 1.3 on
the routed database of run 12, signed off at both grades (its WNS is that of
the 1.1 GHz grade, +143.8 ps at 1.0 GHz); 14a is the same ECO with the
update's repair aimed at 5 ps, judged after the ECO stage on the flow's own
timing. Run 15 rebuilt runs 13 and 14 byte for byte from a fresh clone,
passed sign-off in all four configurations and the release bars in both ECO
configurations. Run 16 is the portrait derivative of release 1.4, signed off
at both grades (its WNS is that of the 1.1 GHz grade, +130.9 ps at
1.0 GHz). In 16a the detailed router stopped with no access to the pins of
the north SRAM row, whose y was off the M4 grid, and its WNS is that of the
tree stage. In 16b, with that row on the grid, the layout routed and its
figures are the flow's after the ECO stage, but the floorplan check found
the south and north buses out of bit order where the pin script had moved
pins clear of the M5 straps, and its sign-off was stopped. Run 17 rebuilt
runs 13, 14 and 16 byte for byte from a fresh clone, passed sign-off in all
six configurations and the release bars in both portrait configurations.
Run 18 is part A of release 1.5, the portrait with 62 spare islands, signed
off at both grades (its WNS is that of the 1.1 GHz grade, +138.9 ps at
1.0 GHz). In 18a the tie nets had the names of their tie cells, which the
netlist readers of sign-off refuse; 18b passed every check but the faults
check and, with the islands fixed, took the clock tree from 576 to 813
buffers and power up by 0.54 mW; 18c stopped at global route. Run 19 is part
B, the metal-only ECO on run 18's database, signed off at both grades with
0 cells changed and the 18 nets of its plan routed again. Run 20, from a
fresh clone, rebuilt runs 13, 14, 18 and 19 byte for byte and passed six
configurations; part B's two failed on stale committed views. Run 21
repeated it from commit 3b2b214 and passed all eight configurations, three
of them run again after they were stopped out of memory; its release bars
had not ended (run 21 record). Run 22, from a fresh clone of commit
76406ae on an otherwise idle machine, passed all eight configurations and
every own check in one ``make signoff``, rebuilt the four databases byte
for byte, and passed the release bars in the four portrait configurations.
Run 23 is release 1.6, the revision 0x464D0004 laid out afresh in the
portrait with its spare islands and signed off at both grades (its WNS is
that of the 1.1 GHz grade, +126.1 ps at 1.0 GHz). Its first layout failed
the view check on ``h_valid`` until the skid buffer count lost its adder,
and its first sign-off failed the design check (14 bench runs) and the
faults check. Run 24, from a fresh clone of commit 053ebcd, rebuilt run
23's database byte for byte and signed off both configurations, also under
the release bars.
Run 9 rebuilt the release design and ran the power check of sign-off alone,
to find where the power goes; its timing figures are those of the same
layout in run 8. Run 10 gates the SRAM clocks and the sequencer's per-block
state and meets the goal of release 1.1 on power (41.80 mW against 70.19 mW
in run 8). Run 11 rebuilt run 10 byte for byte from a fresh clone and
passed the release bars. The
DRC count is that of sign-off's deck on the windows that it checks, beyond
the rules that stock blocks break too. Run 5 met timing and DRC but failed
equivalence and gate simulation of the routed netlist, because the chain
order step moved a repair inverter that also drove logic. Run 7 passed every
sign-off check but the faults check, since the own stage checks failed on the
clean design (routed stage spread 263.3 ps), and was reverted.
