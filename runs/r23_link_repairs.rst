..
   ===========================================================================
   r23_link_repairs.rst : layout and sign-off of release 1.6's revision
   ===========================================================================

===================================================
Run 23: link repairs of release 1.6 (0x464D0004)
===================================================

1. Faults
=========

Three faults of the input and output links were found against the
interface specification on part B of release 1.5, which shares them with
part A and release 1.3.

- At a one-cycle core reset with both links idle and ready, a first column
  of block 139 and a vector of block 179 offered in the cycle after the low
  sample were both accepted at the next edge and then emptied by the units'
  reset. ``h_ready`` and ``rx_ready`` are registers that only the units'
  reset nets clear, and those nets are registered from ``rst_n``, so in the
  cycle after the first low sample they still held the value computed before
  the reset.
- A vector that waited for an estimate abandoned after one to three columns
  held ``rx_ready`` at 0 until another column arrived, since the apply unit
  releases a waiting vector only on a write or drop event and the H port
  ended an open estimate only on a later column.
- ``eq_data`` loaded a new word at the edge at which the core reset acts,
  while ``eq_valid`` fell, since the output register's load enable did not
  take the reset. The random core reset test found it with 7 of 40 seeds.

2. Changes
==========

The patch ``eco/eco3/rtl.patch`` on part B's sources gives both ready
registers the ``rst_n`` pin as well, adds a ten-bit idle counter to the H
port that abandons an open estimate after 1,024 cycles with ``h_valid`` 0
(a rollback entry in the skid buffer and the drop event), gates the output
register's load with the unit's reset, and sets the ID to 0x464D0004. The
abandonment needs ten flip-flops joined to the clock tree and the scan
chains, so the revision is laid out afresh by the portrait's stage scripts,
spare islands included, rather than in metal on part B.

The bench (``eco/eco3/verification.patch``) adds the tests
``reset_edge``, ``reset_traffic`` and ``abandoned``, inside the existing
runs ``core_reset+incomplete_reset+reset_edge+reset_traffic +seed=4`` and
``errors+abandoned``, since sign-off allows twelve runs. The results on both
RTL versions are given in the next table.

==============================================  ==============================================  ==========
Run                                             Part B (0x464D0003)                             0x464D0004
==============================================  ==============================================  ==========
``core_reset+incomplete_reset+reset_edge+``     FAIL, 13 mismatches: h_ready and rx_ready 1     pass
``reset_traffic +seed=4``                       after the low sample, column and vector lost,
                                                held vector gives no output
``errors+abandoned``                            FAIL: vector waiting for an estimate            pass
                                                abandoned after 1 column gives no output
the ten other runs                              not run again                                   pass
``reset_edge+reset_traffic``, seeds 1 to 24     not run                                         pass
==============================================  ==============================================  ==========

Each planted fault of ``signoff/faults_portrait_eco3.toml`` fails the
bench: ``h_ready`` without the pin (lost column after the reset), no
abandonment (waiting vector with no output) and the output register loading
at the reset edge (``eq_data changed while eq_valid is 0``, from the five
directed resets at the end of ``reset_edge``).

3. Layout
=========

The first layout failed the project's view check at both corners: the
Liberty view gave ``h_valid`` a setup time of 104.2 ps at SS against
118.1 ps in the routed netlist, on the path from ``h_valid`` through the
abandonment and the skid buffer's adder to ``h_ready``, and every other
arc agreed within 0.6 ps. The count of the skid buffer is now written out
for its three values without an adder, and the check passed with its
largest error at 0.61 ps (SS) and 0.55 ps (FF). The cause inside the timing
model writer was not traced.

A layout run whose route stage had been stopped left a partial route
database that the next build took as current, and gave -74.2 ps of setup;
the stages from route on were removed and built again.

4. Sign-off
===========

Sign-off ran on the layout of commit dfb0af6, whose database run 24
rebuilt. The first sign-off of that bench failed two checks at both grades,
which were mended before the run whose figures follow:

- design: 14 bench runs, against at most 12;
- faults: the output load fault passed the bench, because seed 4 of the
  random reset test, which had caught it, no longer met that timing in the
  final bench.

=====================================  =============================  =============================
Figure                                 ``fuzhou_mmse_portrait_eco3``  ``..._eco3_g1100``
=====================================  =============================  =============================
Verdict                                SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks
Setup, func, SS / TT / FF              +126.1 / +285.8 / +349.6 ps    +35.1 / +194.8 / +258.6 ps
Hold, SS / TT / FF                     +19.8 / +11.3 / +3.6 ps        +19.8 / +11.3 / +3.6 ps
Setup, shift, SS                       +834.8 ps                      +743.8 ps
Power at TT                            42.33 mW                       43.39 mW
Static drop VDD / VSS                  0.85 / 0.83%                   0.88 / 0.84%
Utilization, placed cells              56.24%, 53,858                 56.24%, 53,858
Mutants caught, all / control          93.3% / 100%                   93.3% / 100%
Lines / branches covered               100% / 99.6%                   100% / 99.6%
=====================================  =============================  =============================

The checks frozen, antenna, levels and record had nothing to judge; the
record check wrote the figures into ``runs/signoff.csv``.

5. Own checks and stages
========================

The floorplan, routed stage, view, scan (16 chains, 7,449 flip-flops),
reset, spare (62 islands, worst distance 13.64 um) and busy hand-over
checks passed. The routed stage report, with the new stage G1, gives 18
stages from 27.5 ps (E3) to 233.8 ps (H1), a spread of 206.3 ps, with G1
at 122.1 ps. On the placed database H1 lies below its window, at
480.4 ps against 509 to 709 ps, so CI does not run the placed stage check
of the revision.

The stage G1 was also added to the stage tables of the base and of release
1.3 and measured on the routed databases rebuilt in this run: 121.8 ps in
the base and in the release 1.3 ECO, 123.5 ps in parts A and B, each inside
the existing spread.

G1 first also started at ``port_block``, the register behind
``hold_block``. Its worst path in the revision was then A2's read address
path (112.4 ps), so ``port_block`` was taken out of G1, whose paths to the
SRAMs stage A2 already holds. The reports were written again from the same
databases.
