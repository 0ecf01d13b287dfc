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
9    power of the release database  power      +41.9   0        +4.5  0         n/a  7,625  56.01%  51,362
10   SRAM clock gates, release 1.1   sign-off   +37.6   0        +3.9  0         0    7,650  56.07%  51,359
11   release 1.1, fresh clone        sign-off   +37.6   0        +3.9  0         0    7,650  56.07%  51,359
===  ==============================  =========  ======  =======  ====  ========  ===  =====  ======  ======

Each run has a record of its own in this folder, titled by its number.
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
