..
   ===========================================================================
   specification.rst : Fuzhou-MMSE datasheet and block specification
   ===========================================================================

=========================================
Fuzhou-MMSE 4x4 MIMO MMSE detector
=========================================

1. Design
=========

Fuzhou-MMSE is the 4x4 MIMO MMSE detector of a 5G NR handset modem, built as
one flat ASAP7 macro, ``fuzhou_mmse``. One layout is signed off at two speed
grades, with ``clk`` at 1.0 GHz (the base grade) and at 1.1 GHz (the
1.1 GHz grade). The grades share the function, the cycle counts, the
outline, the pins and every other limit. The modem carries two instances,
one for each 100 MHz carrier.

For every resource block (up to 273 in a slot) the channel estimator writes
the four columns of the channel matrix H. The filter engine computes the
regularized pseudo-inverse G = (H^H H + D)^-1 H^H by the row-recursive
(Greville) method, divides each row by its own diagonal gain so that the
estimates are unbiased, and stores the four rows in the G buffer. The apply
unit multiplies each received vector by the filter of its block and emits
four equalized symbols with hard decisions. Mode, modulation, status and
counters are reached over APB.

Fewer than four layers are handled by the source, which pads the missing
layers with zero columns and a unit noise term (``0x1000``). The padded rows
of the filter are then exactly zero, and so are the I and Q parts of the
padded symbols. Their hard-decision bits are those of a zero symbol.

Release 1.3 counts the estimates whose filter computation had a stored value
changed by saturation (section 8.4), so that software can see the weakness
of the 16-bit formats that section 15.3 describes. It is made as an ECO on
the routed layout of release 1.2 and changes no cycle count, word format,
G buffer content or port.

Release 1.4 adds a derivative with the function and ports of release 1.3 in
a portrait outline, for a modem floorplan in which the detector sits between
the FFT buffer and channel estimator to its south and the demapper to its
north (section 16). Release 1.3 keeps its layouts.

The block holds about 50,000 placed standard cells and ten ``fakeram_256x128``
SRAMs: five for the H buffer and five for the G buffer. Ports and registers
are specified in the interface specification, which is the reference for
verification.

2. Fixed-point formats
======================

Every stored value is a two's complement integer with the fraction width
given below. A complex value stores its real (I) and imaginary (Q) parts
with the same format. The table lists the formats.

=====================  ======  =======  =========  ===================================
Quantity               Width   Frac     Range      Where it is stored
=====================  ======  =======  =========  ===================================
h, channel element     12      11       [-1, 1)    H word, engine context
d, noise-to-signal     16 u    12       [0, 16)    H word, engine context
y, received element    12      11       [-1, 1)    vector word
v, projection          16      11       [-16, 16)  engine context
c, residual column     16      13       [-4, 4)    engine context
a, divisor / gain      24      18       [-32, 32)  engine context
m, mantissa            16 u    15       [1, 2)     reciprocal unit
r, reciprocal          16 u    15       (0.5, 1]   engine context, with its shift e
G, F, filter element   16      11       [-16, 16)  engine context, G buffer
x, equalized symbol    16      13       [-4, 4)    output word
=====================  ======  =======  =========  ===================================

The noise-to-signal term d is unsigned. The reciprocal mantissa r reaches
``2^15`` exactly, so it is kept as a 16-bit unsigned value.

The channel estimator scales each block so that the elements of H have an rms
value of about 0.25, which leaves 12 dB of headroom for fading peaks. The
received vectors use the same scale, so that a unit-power layer arrives with
the power of its column, and d is the noise variance per antenna in the units
of the squared channel elements (a term of 10 is 20 dB at that scale). The
accuracy figures of section 15 are taken at this scale.

3. Arithmetic
=============

Products are formed at full precision and sums are exact. A value is rounded
only where it is stored, by rnd and then sat:

- rnd(x, s) for s > 0 adds half an LSB of the result to the magnitude and
  truncates the magnitude, so ties round away from zero:
  rnd(x, s) = (x + 2^(s-1)) >> s for x >= 0, and -((-x + 2^(s-1)) >> s) for
  x < 0. rnd(x, 0) = x, and rnd(x, s) for s < 0 is x << -s.
- sat_n(x) limits x to [-2^(n-1), 2^(n-1) - 1]. The value is clipped when
  sat_n changes it, that is when rnd gives a value outside that range.

Complex products are (a_I b_I - a_Q b_Q) and (a_I b_Q + a_Q b_I), and each
part of a complex result is rounded and saturated on its own. conj(z) negates
the Q part exactly (its result is then saturated with the rest of the
expression, never on its own).

4. Filter recursion
===================

The columns of H are h_0 to h_3 (layer k, antenna m), with noise terms d_0
to d_3. The engine computes the rows G_0 to G_3 in four steps and then the
unbiased rows F_0 to F_3. Every line below is one stored value, in this
order of rounding. The model computes exactly these lines.

Step k = 0:

- c[m] = h_0[m] << 2 (exact)

Step k = 1, 2, 3, first part:

- v_j = sat16(rnd(sum over m of G_j[m] * h_k[m], 11)), for j < k
- c[m] = sat16(rnd((h_k[m] << 11) - sum over j < k of H[m][j] * v_j, 9))

where H[m][j] = h_j[m].

Every step, second part:

- a = sat24(rnd((d_k << 12) + sum over m of (c_I[m] h_I[m] + c_Q[m] h_Q[m]), 6)),
  with h = h_k. This is d_k plus the real part of conj(c) . h_k.
- (r, e) = RECIP(a), section 5.
- G_k[m] = sat16(rnd(conj(c[m]) * r, 17 + e))
- G_j[m] = sat16(rnd((G_j[m] << 11) - v_j * G_k[m], 11)), for j < k, using
  the new G_k.

Unbiasing, when the control register's ``unbias`` bit that was captured with
the estimate is 1:

- gain_i = sat24(rnd(sum over m of (G_I * h_I - G_Q * h_Q), 4)) with
  G = G_i[m] and h = h_i[m]. This is the real part of G_i . h_i.
- (r_i, e_i) = RECIP(gain_i)
- F_i[m] = sat16(rnd(G_i[m] * r_i, 15 + e_i))

When that bit is 0, F_i = G_i and no gain is computed.

An estimate is clipped when sat changed the value of any line above (v_j,
c[m], a, G_k[m], an updated G_j[m], gain_i or F_i[m]). Lines that are not
computed, such as the gains with the unbias bit at 0, do not count. The lines of a padded layer store zero, the divisor 1.0 or a row
unchanged, so a padded layer never clips, while the other layers of the same
estimate still can. The model flags every estimate by this rule, and a
flagged estimate is counted when its last row is written (section 8.4).

In exact arithmetic the recursion gives G = (H^H H + D)^-1 H^H with
D = diag(d), and gain_i is the diagonal of G H, which lies in [0, 1).
The operation count is 136 complex multiply-accumulates and 8 reciprocals
for each filter, as the table in section 9 shows.

5. Reciprocal
=============

RECIP takes a 24-bit divisor a (18 fraction bits) and returns a mantissa r
(15 fraction bits) and a shift e, so that 1/a is close to r * 2^-15 * 2^-e.

1. A divisor of zero or less is replaced by one LSB (a = 1). The result is
   then the largest reciprocal, 2^18, and the event is called a saturated
   reciprocal.
2. p is the position of the leading one of a (0 to 22). The mantissa is
   m = rnd(a, p - 15), so it has its leading one at bit 15. If rounding gives
   m = 2^16, then m = 2^15 and p = p + 1. The shift is e = p - 18.
3. i is bits 14:8 of m. The seed is s = SEED[i], with
   SEED[i] = floor(2^20 / (257 + 2i) + 1/2), which lies in [2052, 4080].
4. t = m * s (exact, about 2^27)
5. u = rnd(2^28 - t, 12)
6. x = s * u (exact)
7. r = rnd(x, 12)

r lies in [2^14, 2^15]. The relative error of r against 2^30 / m is below
2^-14 for every m.

A saturated reciprocal of a non-zero row is an error event and is counted
(section 8). A row is non-zero when c (recursion) or G_i (unbiasing) has a
non-zero part. The zero row of a padded layer gives a = d = 1.0 and no
saturation in the recursion, and a gain of zero at unbiasing, whose
saturated reciprocal multiplies a zero row and is not counted.

6. Apply and hard decisions
===========================

For a received vector y and the four rows F_0 to F_3 of its block:

- x_k = sat16(rnd(sum over m of F_k[m] * y[m], 9))

The slicer maps each part of x_k to hard-decision bits with the modulation
of the filter, by the mapping of 3GPP TS 38.211, section 5.1. The sign bits
are b0 = (x_I < 0) and b1 = (x_Q < 0). The amplitude level L of a part x
is the number of thresholds T_j that the magnitude of x exceeds (the
magnitude of -32768 is 32768), and the amplitude bits follow from L as in
the second table. I parts give
the even bits and Q parts the odd bits. Bits above the modulation order are 0.

The thresholds are T_j = floor(2j * 8192 / sqrt(2(N - 1)/3) + 1/2), for
j = 1 to sqrt(N)/2 - 1, with N the constellation size, so that they lie
halfway between the levels of a unit-power constellation. The table lists
them.

======  =========  ==========  ===========================================
Code    Scheme     Bits        Thresholds T_j
======  =========  ==========  ===========================================
0       QPSK       b1 b0       none
1       16-QAM     b3 .. b0    5181
2       64-QAM     b5 .. b0    2528, 5056, 7584
3       256-QAM    b7 .. b0    1257, 2513, 3770, 5026, 6283, 7540, 8796
======  =========  ==========  ===========================================

The amplitude bits of one part are given by its level L in the next table
(for Q parts the bit indices are one higher).

=====  ===========  =============  ===================
L      16-QAM b2    64-QAM b2 b4   256-QAM b2 b4 b6
=====  ===========  =============  ===================
0      0            0 1            0 1 1
1      1            0 0            0 1 0
2                   1 0            0 0 0
3                   1 1            0 0 1
4                                  1 0 1
5                                  1 0 0
6                                  1 1 0
7                                  1 1 1
=====  ===========  =============  ===================

7. Word formats
===============

The link and memory words are packed as follows. Antenna or element m
occupies the bits given for m = 0 to 3.

=============  ===========================  =====================================
Word           Bits                         Content
=============  ===========================  =====================================
H column       24m+11 : 24m                 h[m] I
               24m+23 : 24m+12              h[m] Q
               111 : 96                     d
               120 : 112                    block index
               127 : 121                    zero on the link, ignored
H buffer word  as the H column, and          
               122 : 121                    modulation code (first column)
               123                          unbias bit (first column)
               127 : 124                    zero
Vector         24m+11 : 24m                 y[m] I
               24m+23 : 24m+12              y[m] Q
G buffer row   32m+15 : 32m                 F[m] I
               32m+31 : 32m+16              F[m] Q
Output         40k+15 : 40k                 x_k I
               40k+31 : 40k+16              x_k Q
               40k+39 : 40k+32              hard-decision bits of layer k
=============  ===========================  =====================================

8. Sequencing
=============

The behaviour at the ports, the per-block state, binding of vectors, error
cases and resets are specified in the interface specification. This section
gives the internal order. A low pulse of a single cycle on ``rst_n`` resets
the core, because each unit samples ``rst_n`` in a register of its own
(section 13.2).

The H buffer is a FIFO of column words, so estimates are filtered in the order
in which their fourth column is accepted. A block's first column carries the
modulation and unbias bit in force when it is accepted on the H link. The
engine takes a complete estimate from the head of the buffer, reads its four
columns, computes the filter, and writes its four rows into the G buffer.
When the last row is written, the block's state is updated and its modulation
is stored with it.

8.1 H port
----------

The H link has a skid buffer of two entries. ``h_ready`` is a register. It is
1 when the core held a configuration with enable 1 in the cycle before, the
``rst_n`` pin was 1 at the edge, and at most one entry will be occupied after
the edge, so the link runs at one word a cycle while the H buffer takes a
word a cycle.

Each accepted word is classified in the cycle in which it is accepted, from
its block index and the estimate in progress, and enters the skid buffer with
a command for the H buffer. The first column of an estimate takes the
modulation and unbias bit that the core holds in that cycle into its bits
123 to 121. The outcome for each word is given in the next table.

============================  ==============================  =====================================
Word                          Estimate in progress            Outcome
============================  ==============================  =====================================
index 273 or more             none                            discarded, h_index set
index 273 or more             columns 0 to 2 accepted         discarded, h_index set, and the
                                                              partial estimate rolled back and
                                                              dropped
index below 273               none, or another block          first column of a new estimate, and
                                                              a partial estimate of another block
                                                              rolled back and dropped
same index                    columns 0 to 2 accepted         next column, and the fourth commits
                                                              the estimate
none, ``h_valid`` 0 in 1,024  columns 0 to 2 accepted         partial estimate rolled back and
consecutive cycles                                            dropped
============================  ==============================  =====================================

A counter of 10 bits counts the cycles with ``h_valid`` 0 while an estimate
is in progress, and restarts at every cycle with ``h_valid`` 1. When it
reaches 1,023 in a cycle with ``h_valid`` 0, the H port ends the estimate at
that cycle's edge, 1,024 cycles after the edge that accepted its latest
column. The abandonment takes a skid buffer entry whose command rolls the
estimate back and writes nothing, as a word with index 273 or more does, and
waits while both entries are occupied. No word is accepted in that cycle,
because ``h_valid`` is 0.

An estimate that is dropped sets disagree, counts in DROPPED, lowers its
block's pending count and clears its written bit. A third pending estimate is
the exception, because it was counted when its first column was found.

The sequencer finds whether a first column is a third pending estimate in
the cycle of its event, one cycle after the column was accepted, when the
next column may already be in the skid buffer. The first three columns of
such an estimate are therefore written to the H buffer like any others, and
its fourth column writes nothing and rolls the three back, so the estimate
never commits. A word with another index rolls them back in the same way and
starts a new estimate with no error.

8.2 H buffer
------------

The H buffer keeps a read pointer, a commit pointer and a write pointer into
its 1280 words, and counts every word from the read pointer to the write
pointer as used, committed or not. The H port sends one command per word. A
command waits while the buffer is full (1280 words used) and in each cycle in
which the engine reads. The commands are given in the next table.

=========  ==============================================================
Command    Action
=========  ==============================================================
write      the word is written at the write pointer, which then advances
rollback   the write pointer returns to the commit pointer before the
           command's write, freeing the uncommitted words
commit     after the command's write, the commit pointer moves to the
           write pointer and one more estimate is ready
=========  ==============================================================

``est_ready`` is a register that is 1 while at least one committed estimate
has not been taken. When the H port holds no older word, the fourth column
is written and commits in the cycle after the edge that accepted it, and
``est_ready`` rises one cycle later.

The SRAM inputs of the H buffer come from registers, which delays the reads
by one cycle. For ``est_take`` in cycle c the four columns are read in cycles
c + 2 to c + 5, and no H port write takes place in those cycles. The
bank-selected SRAM output goes to the engine without a register, so
``col_valid`` is 1 in cycles c + 3 to c + 6. A word is free once it has been
read.

8.3 Block events
----------------

Every block event is applied to the per-block state at the end of the cycle
in which it is 1. The next table gives when each is raised.

================  ==========================  =====================================================
Event             Source                      Cycle
================  ==========================  =====================================================
first column      H port                      after the edge that accepted the first column
drop              H port                      after the edge that accepted the word that ended the
                                              partial estimate, or that abandoned it
written           engine and G buffer         the cycle of the last row's write handshake
================  ==========================  =====================================================

The first-column event raises pending unless pending is already 2, in which
case the estimate is a third pending one and the state does not change. A
written event lowers pending, sets written and stores the modulation. It
also carries the clip flag of its estimate (section 9.6), which section 8.4
counts and the per-block state does not keep. A drop lowers pending and
clears written. All events of one cycle are applied together to the state
that held during that cycle. When a drop and a written
event of the same block meet, written ends cleared, because the dropped
estimate is always the younger one.

8.4 Errors and counters
-----------------------

Error and counter events are registered once in the sequencer, so a counter
or ERRORS bit shows an event two edges after the cycle of the event. A clear
takes the same path, and events in the cycle of the clear count after it.
DROPPED can rise by two in one edge, when a drop and a third pending first
column meet.

A written event whose clip flag is 1 raises COUNT_FILTER_SAT and sets
ERRORS[6] (filter_sat), with the same timing, clear and reset as the other
counters and ERRORS bits. An estimate that never reaches its written event,
because a core reset ends it, is not counted. Like every counter,
COUNT_FILTER_SAT sits behind its own clock gate, which opens only for its
event, a clear or a core reset. The ERRORS register has no clock gate.

The status bit busy is 1 while the H port holds a word, the H buffer holds a
committed estimate or is reading one, or the engine, the apply unit or the
output buffer holds work. Columns of an estimate that is not yet complete do
not make the core busy.

9. Filter engine
================

The filter engine computes the filter of one estimate on LANES complex
multiply-accumulate lanes and one reciprocal unit. It holds two estimates at
once, in the block contexts A and B, and runs a static schedule in which a
block starts every I cycles (the engine interval). Its last row is written a
fixed number of cycles after its ``est_take`` (the filter latency). Both
constants depend on LANES and are reported in the ENGINE_INTERVAL and
FILTER_LATENCY registers.

The design uses LANES = 3, which comes nearest the planned 50,000 placed
cells. The first synthesis and placement of each lane count gave 42,031
placed cells at LANES = 2, 50,738 at LANES = 3 and 60,653 at LANES = 4 (runs
table).

9.1 Operations
--------------

Every stored line of section 4 is one lane operation of one to four terms. A
term is one complex product, and a lane takes one term a cycle. The terms of
an operation are summed exactly and rounded once, at the end, so the order of
rounding is that of section 4. The next table gives the terms of one filter.

==========  ==================================  =======
Step        Operations (ops x terms)            Terms
==========  ==================================  =======
k = 0       a 1 x 4, new row 4 x 1              8
k = 1       v 1 x 4, c 4 x 1, a 1 x 4,          20
            new row 4 x 1, update 4 x 1
k = 2       v 2 x 4, c 4 x 2, a 1 x 4,          32
            new row 4 x 1, update 8 x 1
k = 3       v 3 x 4, c 4 x 3, a 1 x 4,          44
            new row 4 x 1, update 12 x 1
Unbiasing   gain 4 x 4, scale 16 x 1            32
Total                                           136
==========  ==================================  =======

The filter also takes 8 reciprocals, one for each divisor and gain. A term
multiplies the A operand by the B operand as complex numbers, and the addend,
aligned to the product, enters with the first term. The shift s and the
width n are those of rnd and sat in section 4. The operands of each kind of
operation are listed in the next table.

==========  ==========  ===============  ==============  ========  ==  ============
Operation   A           B                Addend          s         n   Result
==========  ==========  ===============  ==============  ========  ==  ============
v           G_j[m]      h_k[m]           none            11        16  v_j
c           v_j         -h_j[m]          h_k[m] << 11    9         16  c[m]
a           c[m]        conj(h_k[m])     d_k << 12       6         24  divisor, I
new row     c[m]        r (real)         none            17 + e    16  G_k[m]
update      G_k[m]      -v_j             G_j[m] << 11    11        16  G_j[m]
gain        G_i[m]      h_i[m]           none            4         24  divisor, I
scale       G_i[m]      r_i (real)       none            15 + e_i  16  F_i[m]
==========  ==========  ===============  ==============  ========  ==  ============

For the new row the lane negates the Q product, which gives conj(c) r. The
divisor operations keep only the I part, which is the real part of section 4.
The scale operation writes F_i[m] over G_i[m].

The lane also rounds and saturates the Q part of the divisor operations
(a and gain), which is stored nowhere, so a clip of that part does not make
the estimate clipped. For every other operation a clip of either part
counts.

9.2 Microarchitecture
---------------------

Each context holds the registers of one estimate. Every group sits behind its
own clock gate and is loaded only in the cycle it is written. The registers
of one context are listed in the next table.

==============  ======  =====  ===========================================
Register        Count   Bits   Loaded by
==============  ======  =====  ===========================================
h[k][m]         16      24     column k
d[k]            4       16     column k
block, mod      1       12     column 0 (block index, modulation, unbias)
c[m]            4       32     column 0 (4 h_0[m]), c operations
v[j]            3       32     v operations
G[j][m]         16      32     new row, update and scale operations
==============  ======  =====  ===========================================

A lane has four stages, and every multiplier input is taken from a register
of its own.

1. Operand select loads the A, B and addend registers of the lane from either
   context, with B negated where the operation needs it. The A register can
   also take the result that any lane rounds in the same cycle. The B
   register takes the reciprocal result in the cycle it leaves the unit, or
   later from the lane's copy register.
2. Multiply forms the four 16 x 17 bit products of the complex product. The
   addend joins the two products of the I and Q sums that carry it.
3. Sum adds the products into a 36-bit sum, which starts anew at the first
   term of an operation, so sums are exact.
4. Round applies rnd and sat at the shift of the operation, which is fixed or
   taken from the reciprocal, and writes the context register or the divisor
   register of the reciprocal unit. In the same cycle it registers the clip
   flag of the result (section 9.6).

An operation of n terms issued in cycle t is written at the end of cycle
t + n + 2. A later operation reads the result from the context from cycle
t + n + 3, or takes it into its A register in cycle t + n + 2.

The reciprocal unit has four stages as well. They are normalization (divisor
of zero or less replaced, leading one, shift), seed (rounding of m, seed
table) and the two products of the Newton step. The unit takes one divisor a
cycle. A divisor written at the end of cycle w gives r and e in cycle w + 4.
A new row or scale operation issued in that cycle takes r into its B
register, and one issued by the same lane in the cycle after keeps it there.
A lane that issues one later takes r from its own copy register, which the
schedule loads in cycle w + 4 and keeps for that row until its last use. A
saturated reciprocal of a non-zero row raises ``recip_sat_evt`` for one
cycle, in cycle w + 2. The lane flags a row as non-zero when any A operand of
the divisor operation (c[m] or G_i[m]) is non-zero.

The control of every cycle comes from a table of control words, one for each
slot of the interval. A word holds the issue, sum and round fields of each
lane, the copy loads and the marks of final rows, and a counter steps through
the slots. Phase 0 is the block taken at the last start slot and phase 1 the
one before. Each field names the phase of its operation, which the engine
maps to a context. The gain and scale operations of a context whose unbias
bit is 0 are dropped, so that F_i = G_i and no gain is computed.

9.3 Schedule
------------

The schedule is a modulo schedule. The operations of one block are placed at
fixed cycles after its start, and no two of them share a lane or the
reciprocal unit in cycles that are equal modulo I, so blocks I cycles apart
never meet. The generator places the operations in the order of section 4,
each at the first cycle at which its operands are ready and a lane is free,
and repeats the placement with seeded random deferrals. It keeps the smallest
I for which a placement ends within the latency limit of 160 cycles and
within two intervals, and the shortest latency found at that I.

For LANES = 3 the interval is 68 cycles. The cycle table below was produced
by ``tclsh scripts/gen_schedule.tcl -report 3``. It counts cycles from the
cycle of ``est_take`` (cycle 0). Column k reaches the engine in cycle 3 + k
and is in the context from cycle 4 + k. Issue is the cycle of the first term,
and Written is the cycle at whose end the result is stored. Operation names
give the step and the element. For example v2.1 is v_1 of step 2, c2.3 is
c[3] of step 2, s2.0 is G_2[0], u3.1.2 is the update of G_1[2] in step 3, g0
is gain_0 and f0.2 is F_0[2].

=========  ====  =====  =====  =======
Op         Lane  Issue  Terms  Written
=========  ====  =====  =====  =======
a0            0      4      4       10
s0.0          0     14      1       17
s0.1          1     14      1       17
s0.2          2     14      1       17
s0.3          0     15      1       18
v1.0          0     17      4       23
c1.0          1     23      1       26
c1.1          0     23      1       26
c1.2          2     23      1       26
c1.3          0     24      1       27
a1            2     26      4       32
s1.0          0     36      1       39
s1.1          1     36      1       39
s1.2          2     36      1       39
s1.3          0     37      1       40
u1.0.0        0     39      1       42
u1.0.2        1     39      1       42
u1.0.1        0     40      1       43
u1.0.3        2     40      1       43
v2.1          1     40      4       46
v2.0          0     42      4       48
c2.0          0     47      2       51
c2.1          1     47      2       51
c2.2          2     47      2       51
c2.3          0     49      2       53
a2            0     51      4       57
s2.0          0     61      1       64
s2.1          1     61      1       64
s2.2          2     61      1       64
s2.3          0     62      1       65
u2.0.0        0     64      1       67
u2.0.2        1     64      1       67
u2.1.0        2     64      1       67
u2.0.1        1     65      1       68
u2.0.3        2     65      1       68
u2.1.1        0     65      1       68
u2.1.2        0     66      1       69
u2.1.3        1     66      1       69
v3.2          2     66      4       72
v3.0          0     67      4       73
v3.1          1     67      4       73
c3.0          2     72      3       77
c3.1          1     73      3       78
c3.2          2     75      3       80
c3.3          0     76      3       81
a3            1     78      4       84
s3.0          1     88      1       91
s3.1          2     88      1       91
s3.2          0     89      1       92
s3.3          1     89      1       92
u3.0.0        1     92      1       95
u3.0.2        2     92      1       95
u3.0.1        0     93      1       96
u3.0.3        1     93      1       96
u3.1.0        2     93      1       96
u3.1.1        0     94      1       97
u3.1.2        1     94      1       97
u3.1.3        1     95      1       98
u3.2.0        0     95      1       98
u3.2.1        0     96      1       99
g3            1     96      4      102
u3.2.2        0     97      1      100
u3.2.3        0     98      1      101
g0            2     98      4      104
g1            0     99      4      105
g2            1    100      4      106
f3.0          0    106      1      109
f3.1          1    106      1      109
f3.2          2    106      1      109
f3.3          2    107      1      110
f0.0          0    109      1      112
f0.1          2    109      1      112
f0.2          2    110      1      113
f0.3          2    111      1      114
f1.0          1    112      1      115
f1.1          2    112      1      115
f1.2          1    113      1      116
f1.3          2    113      1      116
f2.0          0    114      1      117
f2.1          0    123      1      126
f2.2          0    124      1      127
f2.3          0    125      1      128
=========  ====  =====  =====  =======

Rows become final in the order 3, 0, 1, 2, at the end of cycles 110, 114, 116
and 128. The write-back register takes a final row in the next cycle and
offers it in the cycle after, so without contention the rows are written in
cycles 112, 116, 118 and 130.

9.4 Interval and latency
------------------------

FILTER_LATENCY counts from the cycle of ``est_take`` (cycle 0) to the cycle
in which the write handshake of the last row takes place, with
``g_wr_ready`` at 1. The first H read comes two cycles after ``est_take``,
so the figure bounds the time from the first read with two cycles to spare.
The constants for each lane count are given in the next table. The slot
time is that of 273 estimates taken back to back, 273 x I ns.

=====  ========  =======  =========
LANES  Interval  Latency  Slot time
=====  ========  =======  =========
2      80        154      21.8 us
3      68        130      18.6 us
4      61        120      16.7 us
=====  ========  =======  =========

A third or fourth lane shortens the interval by less than the lane count
suggests, because with two contexts the latency must fit within two
intervals.

9.5 Contention
--------------

A block is in flight for two intervals from its take. The slot counter
waits at slot 0 while no block is in flight, so an estimate that arrives
then is taken at once, and one that arrives up to 2I - L - 1 cycles after
the last row of the only block in flight (5 cycles at LANES 2 and 3, 1 at
LANES 4) waits for the next slot 0. The engine raises ``est_take``
only in slot 0, while ``est_ready`` is 1 and the next context is free, and
contexts are taken in turn. An estimate that arrives while a block is in
flight waits for the next slot 0, up to I - 1 cycles. That wait counts as
contention and is not part of the latency.

The write-back register holds a row until ``g_wr_ready`` is 1, and the rows
behind it wait in their context. The rows of the younger block are written
only after the last row of the older one. A context stays busy until its
last row has been written, so a stalled block can only delay the estimate
that would take its context next, to the first slot 0 after its last row. The
schedule of the other block runs on unchanged, and no operation waits on the
write-back, so contention stretches the latency of the stalled block cycle
for cycle and never alters a result.

9.6 Clip flags
--------------

The engine collects the clips of section 4 for each estimate in its context.
The flags change no result, no schedule slot and no cycle count.

The round stage of a lane registers a clip flag at the end of the cycle in
which it writes a result whose counted part was clipped (section 9.1). The
flag is tagged with the context of the result, which the lane already
carries to its write. At the end of the next cycle the flag is set into the
flag of that context. Each context holds one flag, which is cleared when an
estimate takes the context and by a core reset. A context stays busy until
its last row has been written (section 9.5), so the next estimate of that
context cannot clear the flag before it is used.

The tag must be the context and not the phase. The phase-to-context map
moves at the end of slot 67, while eight operations issued in phase 0 are
still in the lanes. In the table of section 9.3 these are u2.0.1, u2.0.3 and
u2.1.1, written at the end of cycle 68, u2.1.2 and u2.1.3 at 69, v3.2 at 72,
and v3.0 and v3.1 at 73. A clip of one of them, tagged with phase 0 and
mapped to a context after the map has moved, would be charged to the block
taken at cycle 68, which then holds phase 0.

The written event takes the flag of the context at the last row's write
handshake, together with the lane flags of that cycle that carry the same
context. The flag cannot be copied when the last row is loaded for
write-back. With unbias set, the last operation, f2.3 (F_2[3]), is written
at the end of cycle 128, and its flag reaches the context at the end of
cycle 129, which is also when row 2 is loaded into the write-back register. A copy made at
that load would miss a clip of F_2[3] alone, whether or not the G buffer
stalls the row.

10. Apply pipeline
==================

The apply unit takes one received vector every 8 cycles, reads the four G
rows of its block, forms the 16 complex products on two complex lanes and
emits four rounded symbols with their hard decisions. Its latency is the
constant APPLY_LATENCY of 13 cycles, which the APPLY_LATENCY register
reports. As in the interface specification, a vector accepted at edge n has
``eq_valid`` first sampled 1 at edge n + 13. No stage stalls once a vector
has started, so the latency is the same under sustained traffic.

In this section cycle n is the clock cycle that begins with edge n, and the
vector is accepted at edge 0. Cycle 0 is therefore its lookup cycle.

10.1 Datapath
-------------

The port register holds the vector word and its block index from edge 0
until the next vector is accepted. It is the only copy of the vector at the
west edge, and every later stage reads it across the die.

The complex product uses three real multipliers. With F = a + jb and
y = c + jd, the lane forms c(a + b), a(d - c) and b(c + d), and the real and
imaginary parts are c(a + b) - b(c + d) and c(a + b) + a(d - c). The sums
are exact, so the result is the sum of products of section 6. The received
operands c, d - c and c + d are recoded into radix-4 digits once per vector,
and the filter elements and the sum a + b are formed as each row is read.

Lane 0 multiplies element 0 of a row in the first cycle and element 2 in
the second, and lane 1 takes elements 1 and 3. A row is read from its SRAM
once. Elements 0 and 1 go straight to the lanes, and elements 2 and 3 wait
one cycle in a spare register. The products of the two halves of a row are
kept in two registers. The next stage adds all eight terms of each part,
rounds with rnd(x, 9), saturates to 16 bits and slices with the modulation
bound to the vector.

10.2 Schedule
-------------

The next table gives the work of each cycle for a vector that finds a valid
filter. Rows are read in alternate cycles, so the SRAM of the block is free
for engine writes in the other cycles.

=====  ==================================================  =========================================
Cycle  Work                                                Loaded at the end of the cycle
=====  ==================================================  =========================================
0      lookup of the block state, binding                  start token, bank of the block
1      read request of row 0                               SRAM address of row 0
2      row 0 data, sum a + b, digits of c, d - c, c + d    lane and spare registers, operand register
3      products of elements 0 and 1 of row 0, read row 1   first-half products, lane from spare
4      products of elements 2 and 3 of row 0, row 1 data   second-half products, lane and spare
5      sum, rounding and decisions of layer 0, read row 2  layer 0 word
7      same for layer 1, read row 3                        layer 1 word
9      same for layer 2                                    layer 2 word
11     same for layer 3                                    output register
=====  ==================================================  =========================================

Cycles 5 to 10 repeat the work of cycles 3 and 4 for rows 1 to 3 as the
table implies. The output register is loaded at edge 12, so ``eq_valid`` is
1 in cycle 12 and is first sampled 1 at edge 13. The hold of section 10.5 is
1 in cycles 1 to 7.

A vector with block index 273 or more, or with no filter and no pending
estimate, takes the same slot without reading the G buffer. Its output word
is all zero, is loaded at edge 12 like any other and is counted.

10.3 Admission
--------------

``rx_ready`` comes from a flip-flop. It is 1 in a cycle only if a vector
accepted at the end of that cycle can start at once and its output word will
find an entry of the output buffer at edge 12. The flip-flop is set for cycle
n + 1 when all of the conditions in the next table hold in cycle n.

================================================  ============================================
Condition in cycle n                              Reason
================================================  ============================================
``enable`` is 1 and the core is configured        links stop at a transfer boundary
the ``rst_n`` pin is 1                            no vector accepted as the core resets
no vector is accepted at edge n + 1               one vector per slot
the port register is free in cycle n + 1          the vector in it reads its block to cycle 7
buffered words and vectors in flight are 1 or 0   a finished word always finds an entry
================================================  ============================================

The port register is free when it holds no vector, or from cycle 7 of the
vector it holds, counted from its lookup or its release. A vector therefore
holds the port for cycles 0 to 6, and the next one is accepted at edge 8 at
the earliest.

10.4 Waiting vectors
--------------------

A vector whose block has a pending estimate at lookup waits for the newest
pending estimate, as section 4.2 of the interface specification states. The
engine writes estimates in order, so a write event completes the oldest
pending estimate of its block. A drop event removes the estimate in progress
at the H port, which is the newest. The apply unit keeps two bits for the
waiting vector. One records whether an older estimate of its block is still
pending (pending was 2 at lookup), and the other whether a newer one has
started since (a first column of its block from the lookup cycle on). Events
in the lookup cycle count, since the looked-up state does not hold them yet.

A write event of the block releases the vector when no older estimate is
pending. The vector then starts as in section 10.2, with the release cycle as
its cycle 0 and the modulation of that write. If the release cycle begins
with edge r, its output register is loaded at edge r + 12 and ``eq_valid``
is first sampled 1 at edge r + 13. A drop event releases the vector when no
newer estimate has started, and it then gives an all-zero word, counted as
no_filter. Other events only clear the matching bit. While a vector waits,
``rx_ready`` is 0.

10.5 Hold of rows under read
----------------------------

From cycle 1 to cycle 7 of a vector that reads the G buffer, ``hold_valid``
is 1 and ``hold_block`` is the vector's block, so that no row of that block
is written until its last read has been issued. No write of the block can
happen in cycle 0 itself. At lookup the block has no pending estimate, and
at a release the write of that cycle is the last row of the estimate, whose
successor writes its rows much later.

10.6 Output buffer
------------------

The output buffer holds two words, the output register that drives
``eq_data`` and one skid register behind it. A finished word enters the
output register when it is empty or being taken in that cycle, and the skid
register otherwise. Words leave in the order of acceptance, and ``eq_data``
holds its value until the next word is loaded.

The admission rule of section 10.3 reserves an entry for every vector in
flight, so a finished word never waits inside the pipeline. Contention from
``eq_ready`` at 0 shows only as ``rx_ready`` at 0 and as words waiting in
the buffer. A word that finds the output register free is first sampled at
edge n + APPLY_LATENCY, where n is the edge of its acceptance or the edge
that begins its release cycle. A word that waits is loaded into the output
register at the edge at which the word ahead of it is taken, and is first
sampled at the next edge.

10.7 G buffer arbitration
-------------------------

``g_wr_ready`` is 0 in a cycle in which the apply unit reads the SRAM that
holds ``g_wr_block``, and while ``hold_valid`` is 1 with ``hold_block``
equal to ``g_wr_block``. It does not depend on ``g_wr_valid``. The order of
reads and writes and the longest wait of a write are given in section 12.

The read port of the G buffer is described in the next table, with
directions seen from the G buffer. A read requested in cycle n gives its row
in cycle n + 1. In other cycles the read data is zero.

==============  =====  =====  ===============================================
Signal          Dir    Width  Function
==============  =====  =====  ===============================================
g_rd_valid      in     1      read of a row in this cycle
g_rd_bank       in     5      SRAM of the block, one-hot, from a register
g_rd_addr       in     8      4 (b div 5) + r
g_rd_data       out    128    row read in the previous cycle
==============  =====  =====  ===============================================

11. Register stages
===================

The tables below list each register-to-register stage of the filter and
apply datapaths, the SRAM fetch stages included, with its window of path
delay at SS. The layout is built for the 1.1 GHz grade, so the windows are
given for a core period of 909 ps. Each ends 150 ps before the period, or
200 ps for stages A2 to A4, and lies 91 ps earlier than at the 1.0 ns period
of releases 1.0 and 1.1, with its width unchanged. The window runs from the
launching clock edge to the data pin of the end register or SRAM, with the
SRAM access derated by 10%. Windows of stages that start or end at an SRAM
rest on its abstract timing model and are estimates. The binding figure is
the stage slack after routing: the worst slack of every stage at SS must be
positive, and the loosest stage must be within 250 ps of the tightest. The
windows set the pipelining of the RTL and are checked on the placed design,
where every stage must lie inside its window before the clock tree and hold
repair take their share.

On the synthesized netlist the windows are a prediction only. That netlist
has no wires, and its cells are sized for ideal timing, so placement repair
still moves each stage by tens of ps. The stage check reports its figures
there and does not judge them. On the netlist synthesized for 909 ps, nine
stages lie above their windows (E2 805.3, E3 797.7, E4 770.0, E5 842.6, E8
796.2, E9 775.8, A3 755.1, A4 741.9 and A6 805.0 ps), and all lie inside
them once placed (run 12).

Every stage does part of the work, so no register stage inside the filter
or apply latency only carries data. From and To name the registers of a
stage in the flat netlist, in which ``*`` matches any part of a name.

11.1 Filter engine
------------------

The stages of the filter engine are given in the next table. Each ends at
the named registers of both contexts and of every lane.

=====  ================  ===================================  ================================  ============================================  =========
Stage  Name              From                                 To                                Work                                          Window ps
=====  ================  ===================================  ================================  ============================================  =========
E1     H column capture  ``u_h_buffer.g_bank*``,              ``*g_context*.g_column*``,        column word across the die to both contexts,  509 - 759
                         ``u_h_buffer.read_bank*``            ``*g_context*.g_residual*``       4 h_0 into c at column 0
E2     Operand select    ``u_filter_engine.issue_control*``,  ``*g_lane*.a_*``,                 decode of the word and the phase, select of   609 - 759
                         ``u_filter_engine.phase_*``,         ``*g_lane*.b_*``,                 A (2 x 23 sources), B (2 x 19) and addend (2
                         ``*g_context*.*``,                   ``*g_lane*.addend_*``             x 28), negation of B
                         ``*g_lane*.copy_*``
E3     Multiply          ``*g_lane*.a_*``,                    ``*g_lane*.product_*``            four 16 x 17 bit products, addend into the I  659 - 759
                         ``*g_lane*.b_*``,                                                      and Q sums
                         ``*g_lane*.addend_*``
E4     Sum               ``*g_lane*.product_*``,              ``*g_lane*.sum_*``,               36-bit sum of two products with the sum or    609 - 759
                         ``*g_lane*.sum_*``,                  ``*g_lane*.shift_*``              zero, conjugate, shift plus e of the
                         ``*g_lane*.exponent_2*``                                               reciprocal
E5     Round             ``*g_lane*.sum_*``,                  ``*g_context*.g_residual*``,      shift of 0 to 25 places, rounding,            609 - 759
                         ``*g_lane*.shift_*``                 ``*g_context*.g_projection*``,    saturation to 16 or 24 bits, write select of
                                                              ``*g_context*.g_filter*``,        both contexts, A of a lane that takes the
                                                              ``*u_reciprocal.divisor_q*``,     result at once
                                                              ``*g_lane*.a_*``
E6     Normalize         ``*u_reciprocal.divisor_q*``         ``*u_reciprocal.normal_q*``,      divisor of zero or less replaced, leading     559 - 759
                                                              ``*u_reciprocal.position_q*``     one, left shift
E7     Seed              ``*u_reciprocal.normal_q*``,         ``*u_reciprocal.mantissa_q*``,    rounding of m, seed table, e                  559 - 759
                         ``*u_reciprocal.position_q*``        ``*u_reciprocal.seed_q*``,
                                                              ``*u_reciprocal.exponent_q*``
E8     Newton product    ``*u_reciprocal.mantissa_q*``,       ``*u_reciprocal.correction_q*``,  m s, 2^28 - t, rounding                       659 - 759
                         ``*u_reciprocal.seed_q*``            ``*u_reciprocal.newton_seed_q*``
E9     Newton result     ``*u_reciprocal.correction_q*``,     ``*g_lane*.b_*``,                 s u, rounding, into the B or copy register    659 - 759
                         ``*u_reciprocal.newton_seed_q*``     ``*g_lane*.copy_*``               of every lane
E10    G write-back      ``*g_context*.g_filter*``,           ``u_filter_engine.g_wr_data*``    oldest final row, row select of both          509 - 759
                         ``u_filter_engine.rows_ready*``,                                       contexts
                         ``u_filter_engine.write_context*``
=====  ================  ===================================  ================================  ============================================  =========

Stage E1 starts at the clock of the H buffer SRAM, so that the column word
reaches the contexts straight from the bank select. Stage E5 also carries a
lane result into the A register of an operation issued in the cycle of its
write, and stage E9 carries the reciprocal into the B register in the cycle
it leaves the unit, so both end at lane operand registers as well as at
their own.

Release 1.3 adds the clip flag registers of the lanes (section 9.6) as ends
of stage E5. Their flag is formed from the same sum and shift as the
rounded result. The tables of this section are those of release 1.2, which
the stage check of release 1.2 reads, and the stage table of release 1.3
(Register stages of release 1.3) lists the new ends. No other stage and no
window changes.

11.2 Apply datapath
-------------------

The port register sits at the west edge beside the vector pins, and the
three stages that start from it carry the vector across the die to the apply
unit over the G buffer. The stages are listed in the next table in the order
of the schedule of section 10.2.

=====  ================  =========================  =========================  ============================================  =========
Stage  Name              From                       To                         Work                                          Window ps
=====  ================  =========================  =========================  ============================================  =========
A1     Lookup            ``u_apply.port_block*``    ``u_apply.stage*``,        lookup of the block state in the sequencer,   659 - 759
                                                    ``u_apply.hold_valid*``,   return across the die, binding with the
                                                    ``u_apply.rd_valid*``,     events of the cycle, start token and hold
                                                    ``u_apply.slot_*``,
                                                    ``u_apply.wait*``
A2     Row address       ``u_apply.port_block*``    ``u_g_buffer.g_bank*``,    crossing the die, block div 5 and mod 5, row  509 - 709
                                                    ``u_apply.rd_bank*``       address, choice of read or write address
A3     Row fetch         ``u_g_buffer.g_bank*``     ``u_apply.lane_filter*``,  read access, channel wire, bank select, sum   559 - 709
                                                    ``u_apply.spare_filter*``  a + b, element select
A4     Operand recoding  ``u_apply.port_data*``     ``u_apply.operand*``       crossing the die, d - c and c + d, radix-4    509 - 709
                                                                               recoding of c, d - c and c + d
A5     Multiply          ``u_apply.lane_filter*``,  ``u_apply.first_half*``,   digit select of the half, partial products,   609 - 759
                         ``u_apply.operand*``       ``u_apply.second_half*``   adder tree and carry network of three
                                                                               products
A6     Sum and slice     ``u_apply.first_half*``,   ``u_apply.g_layer*``,      eight-term sums, rnd(x, 9), sat16, slicer     609 - 759
                         ``u_apply.second_half*``   ``u_apply.eq_data*``,      with the bound modulation, output word
                                                    ``u_apply.skid_data*``     select
=====  ================  =========================  =========================  ============================================  =========

Stages A2 and A4 both start at the port register at the west edge and
cross the die, so they share the window of 509 to 709 ps. The SRAM address
and chip enable are driven straight from A2 and from the registered read
bank, so the SRAM input latch ends that stage. The spare
register feeds the lane register in the second cycle of a row, and the layer
words and the skid register feed the output register. These paths are short,
but their end registers also take the long paths of A3 and A6, which set the
stage.

11.3 G write
------------

The G write stage is given in the next table. It starts at the engine's
write-back registers and at the apply unit's registers that choose between a
read and a write of the G buffer, and ends at the pins of the five G buffer
SRAMs and the enables of their clock gates. It holds the bank and line of
``g_wr_block``, the compare with the rows under read (section 10.5) and the
choice of read or write address, and the filter latency ends with it. Its
window is that of stage A2. The rows under read are named by ``hold_block``,
which is the port register ``port_block``, and its paths to the SRAMs belong
to stage A2.

=====  ================  ===================================  ================================  ============================================  =========
Stage  Name              From                                 To                                Work                                          Window ps
=====  ================  ===================================  ================================  ============================================  =========
G1     G write           ``u_filter_engine.g_wr_*``,          ``u_g_buffer.g_bank*``            bank and line of the block, compare with the  509 - 709
                         ``u_apply.rd_bank*``,                                                  rows under read, read or write address,
                         ``u_apply.rd_valid*``,                                                 bank enable, SRAM and clock gate setup
                         ``u_apply.hold_valid*``
=====  ================  ===================================  ================================  ============================================  =========

12. Memories
============

Each buffer holds 1280 words in five SRAMs of 256 words. A slot needs 1092
words in each.

The H buffer is a circular FIFO of column words. Word w (0 to 1279) lies in
SRAM w div 256 at address w mod 256. The engine's reads of an estimate win
over writes from the H port. The H port holds its word through the four read
cycles, and the link is held by its skid buffer.

The G row of block b, row r, lies in SRAM b mod 5 at address 4 (b div 5) + r,
so the four rows of a block share one SRAM and the highest address used is
219. An apply read wins over an engine write. The engine keeps the row in its
write-back register until the port is free. An apply vector reads one SRAM in
alternate cycles, 4 of every 8, so a write to that SRAM waits one cycle. A
write of a block whose older filter a vector still reads is held until the
vector's last read has been issued, at most 7 cycles.

Each SRAM wrapper (``fzm_sram_256x128``) gates the SRAM's clock with its own
clock gate, enabled by the SRAM's ``ce`` and opened in scan shift by
``scan_en``. The SRAM's Liberty view charges its clock pin 1.345 pJ on every
edge whether the SRAM is enabled or not, which was 26.9 of the 28.3 mW that
the ten SRAMs drew on the workload in release 1.0 (run 9). The gate passes
the edge that follows a cycle with ``ce`` high and no other, so the SRAM
sees the edges at which it acts and the stored words are those of an
ungated clock. Between accesses ``rdata`` holds the last word read, where the
SRAM's model gives an unknown value after an edge with ``ce`` low; every
reader takes ``rdata`` only in the cycle after its own read (the engine's
column reads, section 8.2, and the apply unit's row reads, section 10.2), so
no output changes. The placement, delay and timing of the
gates are given in section 14.6.

13. Clocks, resets and crossings
================================

13.1 Clocks
-----------

The core runs on ``clk`` and the APB registers on ``pclk``. The two clocks
have no fixed phase, and the only paths between them are the crossings of
section 13.4. The logic on each clock is given in the next table. Each SRAM
takes ``clk`` through its own clock gate (section 12), which passes the edges
that follow a cycle with the SRAM's ``ce`` high, and every edge in scan
shift.

=======  ================  ==========================================================
Clock    Period            Logic
=======  ================  ==========================================================
clk      1.0 ns, 0.909 ns  H port, H buffer, sequencer, filter engine, G buffer,
                           apply unit, core side of the APB registers
pclk     5.0 ns            APB slave, CONTROL, MODULATION, status copy, APB side of
                           the crossings
=======  ================  ==========================================================

The period of ``clk`` is 1.0 ns at the base grade and 0.909 ns at the
1.1 GHz grade. Every cycle count of this specification holds at both, and
a time that follows from the core cycles (the 16.9 us of a slot at 1.1 GHz,
18.6 us at 1.0 GHz) scales with the period. The APB clock and the scan shift
clock (100 MHz on both clock ports) are the same at both grades.

13.2 Reset registers
--------------------

Both resets are synchronous and active low, and each acts on its own domain
only.

Each of the seven core units (H port, H buffer, sequencer, filter engine,
G buffer, apply unit and the core side of the APB registers) samples
``rst_n`` in a register of its own, placed with the unit, and that register
drives the unit's reset net. A low sample at edge n therefore resets every
core register at edge n + 1, which is the second edge at which a reset of
two or more cycles is sampled low. A low pulse of a single cycle also resets
the core. After the first high sample at edge m the core runs from edge
m + 1. The ready registers of the H link and the vector link also sample the
pin, so ``h_ready`` and ``rx_ready`` are 0 in every cycle that follows an edge
that samples ``rst_n`` low and no transfer is accepted at edge n + 1. A
transfer accepted at edge n is lost with the rest of the work in flight. The gates of the sequencer's per-block state (section 14.6)
open under the unit's reset, so that state resets as it did on the free
clock. The SRAMs hold no reset state.

``presetn`` is sampled by one register at the pin. The APB side's registers
take their reset values at an edge that samples ``presetn`` low while that
register also holds a low sample, which is the second edge of the reset.
They leave reset at the first edge that samples ``presetn`` high, so that an
access whose setup phase is the first cycle with ``presetn`` high completes
without a wait state. The pin itself also clears the start of an access, so
``pready`` is 0 in every cycle that follows an edge that samples ``presetn``
low. An access phase whose setup phase fell in the reset is completed one
cycle late rather than held.

13.3 Each reset alone
---------------------

The next table gives what each reset does when the other domain keeps
running.

=============  ===========================================  ===========================================
Reset          Core domain                                  APB domain
=============  ===========================================  ===========================================
rst_n alone    H buffer, engine, apply unit and output      registers keep their values and accesses
               buffer emptied, and per-block state,         complete, STATUS.core_ready reads 0 until
               errors, counters and the configuration       the configuration arrives, and ERRORS and
               copy cleared. ``h_ready`` and ``rx_ready``   the counters keep their last values until
               stay 0 until the configuration arrives       the next status message
presetn alone  work, per-block state, errors and counters   CONTROL, MODULATION and the status copy
               kept. The core receives the reset            reset, and the configuration sent again
               configuration, so both links stop at the
               next transfer
=============  ===========================================  ===========================================

13.4 Crossings
--------------

Each crossing is a four-phase handshake with held data. The request and the
acknowledge each pass one two-stage ``fzm_sync`` in the receiving domain. The
receiver loads the held data only in the cycle after its synchronized request
rises, and the sender changes the data only while its request and its
synchronized acknowledge are both 0. The crossings are listed in the next
table.

=============  ==========  ==================================  =========================================
Crossing       Direction   Held data                           Sent
=============  ==========  ==================================  =========================================
configuration  pclk to     enable, unbias, modulation, clear   after ``presetn``, after a write to
               clk         (5 bits)                            CONTROL or MODULATION or a 1 to CLEAR,
                                                               and while the core holds no
                                                               configuration
status         clk to      busy, ERRORS and the six counters   continuously
               pclk        (104 bits)
core ready     clk to      ``cfg_valid`` as a level            not a message
               pclk
=============  ==========  ==================================  =========================================

The status message of release 1.3 is 17 bits wider than that of release 1.2
(COUNT_FILTER_SAT and ERRORS[6]), and its handshake is unchanged.

A handshake takes about six ``pclk`` cycles from request to request. A
CONTROL or MODULATION write that no APB reset follows therefore reaches the
core within eight ``pclk`` cycles of its setup phase, and the status copy
read over APB is at most ten ``pclk`` cycles old, except in the 12 ``pclk``
cycles after ``presetn`` rises (interface specification, sections 6.2 and
7). The clear bit travels in one message only and is
dropped from the sender's copy once that message is loaded.

After a core reset the status sender waits 31 core cycles before its first
request. A request cut short by the reset can still be rising through the APB
side's synchronizer, and that capture must find the held data unchanged.

13.5 Configuration after a reset
--------------------------------

The core holds no configuration after its own reset, so ``cfg_valid`` is 0
and stays 0 until a message arrives. The APB side sends whenever its
synchronized copy of ``cfg_valid`` is 0 and its handshake is idle, and a
request that was waiting when the core reset is captured as soon as the core
leaves reset. The configuration is then in the core within 25 ns of the
first edge that samples ``rst_n`` high, whatever the handshake was doing
when the reset came, and ``h_ready`` and ``rx_ready`` follow one core cycle
later. The handshake runs on ``pclk``, so the bound is fixed in time and not
in core cycles: it is 25 core cycles at the base grade and 28 at the
1.1 GHz grade.
No toggle parity is kept on either side, so a reset of one domain cannot
leave the two sides out of step.

After ``presetn`` the APB side marks its configuration as unsent and sends
the reset values (enable 0, unbias 1, QPSK) at its first idle cycle. The core
keeps its per-block state and counters and stops accepting on both links.

14. Floorplan, power grid, scan and clock gating
================================================

The macro is a rectangle of 1.5:1, long from west to east. The ten SRAMs
stand in one row along the south edge, and the logic fills a band of about
74.5 um above them, in the order of the data flow. The H port and sequencer
lie over the H buffer, the filter engine in the middle and the apply unit
over the G buffer. Figures in this section are for LANES = 3. Where a
paragraph names no other source, they come from run 6 (runs table), its
sign-off report and its routed database, which the release run (run 8)
rebuilt byte for byte. Release 1.1 (run 10) keeps the outline, the SRAM row,
the pins and the grid, and adds the SRAM clock gates in the channels
(section 14.6.1); its routed utilization is 56.07% with 51,359 placed cells.
The layout of the 1.1 GHz grade (run 12) keeps all of these as well, and
its routed utilization is 56.34% with 52,012 placed cells.

Release 1.3 is made as an ECO on the routed database of release 1.2. Cells
and wires that still serve keep their places, and the outline, the SRAM row
with its clock gates, the pins, the grid and the abstract are unchanged. The
new cells are placed among the old ones. The ECO layout (run 14) has 52,587
placed cells and a routed utilization of 56.50%, against 52,012 and 56.34%.

14.1 Outline
------------

The first outline was sized from the synthesis at LANES = 3 so that cells,
taps and SRAMs would fill 56% of the core on the routed design. The
synthesized netlist holds 46,697 cells, of which 7,379 are registers and ten
are SRAMs. The scan flip-flops are counted as they are, since the 7,379
flip-flops of this design make scan cost 8% of the cell area rather than 5%.
The clock tree, timing repair and hold buffers were allowed 15% of the
synthesized cell area. This first estimate is given in the next table.

=====================================  =============  ================================
Item                                   Area (um2)     Basis
=====================================  =============  ================================
Synthesized standard cells             6,644          46,687 cells
Scan flip-flops                        539            7,379 flip-flops of 0.073 um2
Clock tree, repair and hold buffers    997            15% of the synthesized cells
Taps and end caps                      185            6,348 cells
SRAMs                                  14,045         10 of 16.72 x 84 um
Total on the routed design             22,410
Core at 56%                            40,018
=====================================  =============  ================================

That estimate gave a core of 245.052 x 163.620 um (4,538 sites, 606 rows)
and a die of 247.212 x 165.780 um, which the routed design of run 4 filled
to 55.21%.

Once the chains were ordered by leaf clock net and the hold delay cells were
freed for hold repair (section 14.5), the routed design needed 402 hold
buffers in place of 3,877, and the 15% allowance no longer applied. The
outline now comes from the routed area measured on a design with that hold
repair. The routed area of run 6 is given in the next table, with fill and
decap cells left out.

=====================================  =============  ================================
Item                                   Area (um2)     Basis
=====================================  =============  ================================
Standard cells                         7,624.8        51,362 cells
Taps and end caps                      183.2          6,283 cells
SRAMs                                  14,044.8       10 of 16.72 x 84 um
Total on the routed design             21,852.8
Core at 56%                            39,022.8
=====================================  =============  ================================

The die is kept at exactly 1.5:1, with a margin of 1.08 um on each side. In
whole rows (0.27 um) and sites (0.054 um) this needs an even number of rows,
because a core of n rows is then 7.5 n + 20 sites wide. Of the even row
counts, 596 comes nearest to 56%, with a core 0.02% below the target area.
The outline is given in the next table.

=====================  =====================================  ==================
Outline                Size                                   Area (um2)
=====================  =====================================  ==================
Core                   242.46 x 160.92 um (4,490 sites,       39,016.7
                       596 rows)
Die                    244.62 x 163.08 um, aspect 1.500       39,892.6
=====================  =====================================  ==================

The placed design of run 6 fills 55.7% of the core (21,749 um2), and
placement repair leaves +112.8 ps of setup slack at SS with ideal clocks.
The clock tree and the hold buffers take the routed design to 56.01%, the
utilization of run 6's sign-off report.

14.2 SRAM row
-------------

The SRAMs stand flush with the south edge of the core as five pairs, each
pair with a channel of 10 um between its two SRAMs and the pairs back to back.
The H buffer takes the west half and the G buffer the east half, so the middle
pair holds H4 and G0. The width left over is split between the west and east
ends (12.58 and 12.68 um). The LEF of the SRAM has every pin on its west
edge, with the read data in the lowest 36.6 um. The west SRAM of each pair is
turned by 180 degrees and the east SRAM is mirrored about the horizontal axis
(R180 and MX), so that both pin edges face the channel and the read data lie
in the upper part, next to the logic band. The write data lie in the middle,
and the address, enables and clock in the lowest 5.6 um. The place of each
SRAM in the routed database of run 6 is given in the next table, with x as
the west edge in die coordinates. Every SRAM sits at y = 1.08 um.

========  ===========  ========================  ============
SRAM      x (um)       Buffer and bank           Orientation
========  ===========  ========================  ============
H0        13.662       H buffer, bank 0          R180
H1        40.382       H buffer, bank 1          MX
H2        57.102       H buffer, bank 2          R180
H3        83.822       H buffer, bank 3          MX
H4        100.542      H buffer, bank 4          R180
G0        127.262      G buffer, bank 0          MX
G1        143.982      G buffer, bank 1          R180
G2        170.702      G buffer, bank 2          MX
G3        187.422      G buffer, bank 3          R180
G4        214.142      G buffer, bank 4          MX
========  ===========  ========================  ============

Rows start 2.16 um above the SRAMs and 1.08 um beside them. On the row grid
the first full-width row lies at y = 87.48 um, and the 276 rows from there
to the top of the core form the logic band (74.52 um). The channels keep
their rows, because the address and clock pins lie 80 um below the logic band
and need their drivers, clock buffers and hold buffers close by. A channel row
is 144 or 145 sites (7.78 or 7.83 um) long and takes its taps as end caps at
both ends. A soft placement blockage over each channel keeps the logic of
global placement out, and only repair and later steps put cells there.

14.3 Pins
---------

The pins are placed by edge as the next table gives, with the spans that the
abstract of run 6 shows in die coordinates. From release 1.1 on, the
floorplan puts every signal pin at the position that the release 1.0
abstract gives it (``make pins`` writes these positions from the committed
abstract), so that the modem's top level keeps its routes to the macro; the
pin placer, which makes a trial placement of the netlist, had moved 463 of
the 517 pins once the clock gates were added. The pins on the west and east
edges lie beside the logic band, above the SRAM row. The south edge has no
pins.

=====  ===========================================  =====  ============  =======================
Edge   Ports                                        Pins   Layers        Span (um)
=====  ===========================================  =====  ============  =======================
West   H link and received vectors                  237    M4, M6        y from 87.26 to 161.02
East   equalized output link                        162    M4, M6        y from 91.78 to 120.12
North  clocks, resets, APB, scan_en, scan ports     118    M5, M7        x from 2.02 to 242.52
=====  ===========================================  =====  ============  =======================

On the north edge, pclk, presetn, rst_n and the APB control pins lie between
x = 138.0 and 143.2 um, clk at x = 155.44 um and scan_en at x = 111.66 um.
The APB address and data pins spread over the whole edge. The scan pins are
given in section 14.5.

14.4 Power grid
---------------

The supply mesh is on M8 and M9, and the block's VDD and VSS pins are its M9
straps. Signals use M1 to M7 only. The rails on M1 and M2 run parallel to M8,
so narrow M5 straps under the M9 straps collect the rails through stacked
vias and meet M8 at every crossing. The same M5 straps cross the SRAMs and
join their M4 supply bars. The layers are given in the next table.

=======  ===========  ===========  ======================================
Layer    Direction    Width (um)   Pitch of each net (um)
=======  ===========  ===========  ======================================
M9       vertical     1.2          10.8, VDD and VSS 5.4 apart, block pins
M8       horizontal   1.2          10.8, VDD and VSS 5.4 apart
M5       vertical     0.12         10.8, under the M9 straps
M1, M2   horizontal   0.018        rails of the cell rows
=======  ===========  ===========  ======================================

The vias from M5 to M8 have a cut pitch of 80 nm and those from M8 to M9 of
114 nm, to keep the cuts at the spacing of the rules.

The static drop of run 12 at both grades is given in the next table, with
that of run 10 (release 1.1) and run 6 (release 1.0). Sign-off feeds each net
over its M9 pins alone (66 shapes of VDD, 69 of VSS), with ideal supplies
there, at the typical corner (0.70 V).

=====  ===============  ===============  ======  ======  ==========================================
Net    Run 12, 1.1 GHz  Run 12, 1.0 GHz  Run 10  Run 6   Worst point at 1.1 GHz
=====  ===============  ===============  ======  ======  ==========================================
VDD    0.96% (6.7 mV)   0.88% (6.1 mV)   0.88%   1.61%   leaf clock buffer at (198.45, 110.43 um)
VSS    0.90% (6.3 mV)   0.89% (6.3 mV)   0.89%   1.56%   G buffer SRAM, bank 3 (195.78, 43.18 um)
=====  ===============  ===============  ======  ======  ==========================================

The specification's limit is a static drop within 3% on each rail, with each
SRAM taken at 3 mW when active, and both rails stay within it at both
grades. At 1.0 GHz the worst VDD point is the H buffer SRAM of bank 2
(65.46, 43.18 um). Because the drops of the macro and of the modem's grid
add, the modem is left 2.04% on VDD and 2.10% on VSS at the 1.1 GHz grade
(integration notes, section 4).

The power and the drop rest on one basis: the typical corner, the activity
of the testbench's workload run at the grade's clock and the typical-only
SRAM model. The power check of run 12 gives 43.60 mW at 1.1 GHz and 42.53 mW
at 1.0 GHz, against the goal of at most 50 mW at either grade, and the ten
SRAMs take 32.62 and 32.51 mW of it. The standard cells take 10.98 mW at
1.1 GHz (clock network 1.64, registers 2.56 and logic 6.77 mW) and 10.02 mW
at 1.0 GHz (1.50, 2.34 and 6.18 mW), of which 1.48 mW is leakage. The
figures of the rest of this paragraph are those of run 10 (release 1.1 at
1.0 GHz, 41.80 mW), in which the ten SRAMs take 32.50 mW. That share is the
power that the SRAM's Liberty view gives for the workload, 0.32 to 0.33 mW
for a G SRAM and 0.14 to 0.18 mW for an H SRAM (2.50 mW for the ten, of
which 1.29 mW is leakage), plus the 3 mW of the limit, which sign-off adds
to every SRAM instance (30 mW for the ten). The standard cells take 9.29 mW:
the clock network 1.47 mW, the registers 2.34 mW and the logic 5.48 mW. In
run 6 the SRAMs' Liberty power was 2.82 to 2.84 mW each (28.28 mW), because
their clock pins toggled in every cycle (section 12), and the total
70.19 mW. The drop analysis takes each instance's power from that same power
run, so it loads each SRAM with 3.14 to 3.33 mW, the Liberty figure and the
3 mW together (5.82 to 5.84 mW in run 6), and not with the 3 mW alone. The
worst point of each rail lies at an SRAM. The drop with each SRAM at 3 mW
alone was not analyzed. Both figures are estimates, because the SRAM model
has a typical view only.

14.5 Scan
---------

Each flip-flop is replaced by its SDFH scan twin after the floorplan, under
its own name. The chains are stitched by location after global placement,
and each chain is ordered again once the clock tree is built. The 141
flip-flops of pclk form chain 15 (scan_in[15] to scan_out[15]), and the
flip-flops of clk fill chains 0 to 14 with 482 or 483 each. The clk
flip-flops are cut into 15 stripes of equal length from west to east. A chain
runs down the west half of its stripe and up the east half, so that both of
its ends lie near the north edge, and the stripes take the chains in the
west to east order of their scan_in pins. The first stage of every
synchronizer is followed in its chain by its own second stage, so that it
drives nothing else and never ends a chain. The SDFH has only an inverting
output, so the data inverts at every stage of a chain. The inversion of each
chain from pin to pin is given in the integration notes (section 7).

The pin placer places the pins at the floorplan, before any cell, and does
not spread the scan pins along the stripes. It puts all 16 scan_in pins
together at the west end of the north edge (x from 2.0 to 2.8 um) and all
scan_out pins at x = 110.7 to 114.0 um, so that most chains reach their pins
over long wires. This is a known weakness of the floorplan. Holding each
chain's pins to its stripe (run 7) moved the placement enough that the
routed stage spread rose to 263.3 ps, above the 250 ps of the stage balance,
so the pins were left where the placer puts them.

Once the clock tree is built, each chain keeps its flip-flops and its pins
but is ordered by leaf clock net. The flip-flops on one leaf net follow each
other, and the leaf groups keep the west-down, east-up order of the stripe.
Neighbours on one leaf net see a few ps of skew, which the clock-to-output
delay of the SDFH covers at FF with 10 ps or more to spare. In the placement
order, 69% of the scan connections joined flip-flops on different leaf nets,
and hold repair put some 3,000 buffers on the scan inputs. The hold delay
cells of the library (HB1xp67 to HB4xp67) serve hold repair alone.

The routed netlist of run 6 holds 402 hold buffers (instances named ``hold*``),
322 from hold repair after the clock tree and 80 from the ECO stage, against
3,877 in run 4. Of them, 307 are hold delay cells and 95 are buffers. Traced
through their strings, 120 end at scan inputs, 195 at flip-flop data inputs,
55 at SRAM inputs and 32 at other gates. The layout of the 1.1 GHz grade
(run 12) holds 360, 338 from the clock tree stage and 22 from the ECO stage
(480 in run 10). By what they drive, 146 serve scan inputs alone, 19 SRAM
write data, 113 flip-flop data inputs and 65 other gates, and 17 are later
links of a string.

scan_en drives a tree of BUFx4f buffers built by location, with at most 24
loads on each buffer. In run 6 the tree had 323 buffers at the leaves, 16
above them and one at the root, and reached the 7,379 scan enables and the
96 clock gate test enables; in run 10 it has 324 leaves and reaches the 108
clock gate test enables of release 1.1 as well. Timing repair resizes the
buffers, and in run 6 the root is a BUFx12f and the leaves range from BUFx2
to BUFx16f (BUFx2 to BUFx24 in run 10, BUFx2 to BUFx16f in run 12, where 329
of the tree's 341 buffers are SLVT). The shift mode times the
tree against the shift clock (integration notes, section 7).

The ECO of release 1.3 makes its new flip-flops scan flip-flops under their
own names, as the base layout does, and the chains of release 1.2 keep their
order. Each new ``clk`` flip-flop joins the chain of 0 to 14 that passes
beside it, and the new ``pclk`` flip-flops join chain 15. The new scan and
test enables are connected to leaves of the scan_en tree, so that the port
net still drives the root buffer alone.

14.6 Clock gating
-----------------

Every register group with a common enable sits behind a fzm_clock_gate
(ICGx2), whose test enable is scan_en, so that shift clocks every flip-flop.
The synthesized design holds 108 clock gates: the 96 ICGx2 of release 1.0,
two ICGx2 of the sequencer's per-block state added in release 1.1, and the
ten ICGx4 of the SRAMs. 6,995 of the 7,379 flip-flops (94.8%) are clocked
through a gate, against 5,630 (76%) in release 1.0. The rest are control
registers on the free-running clock. Release 1.3 adds one ICGx2 for
COUNT_FILTER_SAT (section 8.4), which makes 109 clock gates, and 7,045 of
its 7,439 flip-flops are clocked through a gate (synthesized netlist).

The sequencer's written flags, pending counts and modes (1,365 flip-flops)
change only on a first H word, a drop, a written filter or under reset, and
in release 1.0 they took 1.62 mW of clock power on the workload while their
outputs changed about once in 60,000 cycles (run 9). One gate opens for the
written flags and pending counts on any of those events or under reset, and
one for the modes on a written filter. Each register still selects its own
next value, so the gate only removes edges at which nothing changes.

The ECO places its new cells without building a clock tree, so each new
clock pin is then connected to a leaf net of its own clock group. The clip flag registers of a lane take the
leaves of that lane's registers. On the root of ``clk`` a clip register
would take its clock about 200 ps before the other ends of stage E5, which
fails the stage, and a root-clocked register that feeds the status message
would need about 150 ps of hold delay at FF.

The figures of the rest of this section come from the routed database of
run 12 with its extracted parasitics (``make ram_gates``), against run 10
(release 1.1) where they are compared. Slacks are given at the 1.1 GHz
grade; at 1.0 GHz each setup slack is 91 ps larger and each hold slack the
same.

14.6.1 SRAM clock gates
~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's gate is placed by the floorplan script in the channel row that
holds the SRAM's clock pin (y = 1.35 um, the pin at y = 1.5 um), against the
tap on the SRAM's side, 1.2 um from the pin, and fixed before global
placement, as the SRAMs are. The floorplan check finds each gate there, as
the only driver of the pin and within 3 um of it. The gated net is a few
microns long with the SRAM pin as its one load (25 fF), and the layout keeps
the tree builder off it, so that the gate drives the pin directly.

The cell is chosen for that load from the Liberty tables. Into 25 fF with an
input transition of 50 ps at SS and 30 ps at FF, the LVT ICGx2 takes about
90 ps at SS and 42 ps at FF, the ICGx4 about 62 ps and 31 ps with an output
transition of 84 ps at SS, and the next larger gate saves under 4 ps. The
ICGx4 is used. On the routed design its delay from the clock pin to the SRAM
pin is 55.7 to 57.8 ps at SS and 28.4 to 30.3 ps at FF, wire included
(56.1 to 57.6 ps and 28.7 to 30.0 ps in run 10).

The tree builder takes each gate's clock pin as a sink and reaches it
earlier than the registers by the gate's delay, so that the SRAM pin keeps
its place against the registers. The arrival at each SRAM pin against the
mean arrival at the register clock pins is given in the next table (ps).

=====  ============  ============  ============  ============
SRAM   Run 10, SS    Run 12, SS    Run 10, FF    Run 12, FF
=====  ============  ============  ============  ============
H0     -1.8          -4.8          -3.0          -7.9
H1     -2.5          -5.3          -3.7          -8.3
H2     +1.1          -8.6          -0.2          -11.8
H3     +0.8          -7.7          -0.3          -10.8
H4     -2.6          -5.6          -4.3          -8.8
G0     -3.1          -3.6          -4.7          -8.0
G1     -5.8          -1.4          -7.6          -5.9
G2     -6.9          -3.2          -8.8          -8.6
G3     -3.4          -4.9          -5.1          -10.6
G4     -3.6          -5.2          -5.2          -10.8
=====  ============  ============  ============  ============

The register mean lies at 263.5 ps at SS and 166.0 ps at FF in run 12,
against 236.3 and 140.7 ps in run 10, as the whole tree is later
(integration notes, section 3).

Hold at the SRAM inputs rests on the tree and on the way hold is repaired.
Run 10 carried 90 hold buffers on SRAM write data, against 51 in runs 6 and
8, and the rise was traced on rebuilds of both releases (run 12 record,
section 2). The tree of run 10 clocked the H port's entry registers 3.6 ps
earlier and the H2 and H3 SRAM pins 8.1 and 8.4 ps later against the
register mean, all inside its skew limit. The placement estimate of the
clock tree stage gives the worst write data path of each SRAM 9.1 to
50.8 ps more delay than extraction, so these paths only fail hold on the
extracted wires. The ECO stage of run 10 then put 72 buffers on write data,
against 63 pins under its margin, and reached H2 to H4 with 20 of them where
3 pins had been under it, because each buffer in front of one SRAM pin
speeds the other loads of the bit. With the tree of run 12 the clock tree
stage put 16 hold buffers on SRAM write data and the ECO stage 3, 19 in
all.

Each ``ce`` reaches the gate's enable, whose check is against the gate's
early clock, so the path loses the gate's delay. The G buffer's ``ce`` starts
at the apply unit's port block register and the engine's write handshake,
and the H buffer's at the H port and the engine's read controls. The worst
enable setup slack at SS at 1.1 GHz is +121.8 ps in the G buffer and
+213.1 ps in the H buffer (+106.3 and +285.0 ps at 1.0 GHz in run 10), and
the worst enable hold slack at FF +140.5 ps and +128.8 ps.

14.7 Threshold voltages
-----------------------

Cells come from the LVT, SLVT and RVT libraries, and flip-flops from LVT
alone. In release 1.0, SLVT took 3,943 of 46,687 synthesized cells (8.4%)
and, by the routed floorplan check of run 6, 5,256 of 51,362 routed cells
(10.2%), against a limit of 35%. The layout of the 1.1 GHz grade is
synthesized for 0.909 ns, its repair pays more area for period (run 12
record), and its clock tree is built of SLVT buffers. SLVT then takes 6,718
of 47,226 synthesized cells (14.2%), 15,272 of 51,641 placed cells (29.6%)
and 14,072 of 52,012 routed cells (27.1%). The counts leave out taps, fill
and SRAMs. The floorplan check measures the share on the placed and on the
routed design.

15. Accuracy
============

The model is compared with a double-precision MMSE detector over a fixed
channel set. Both detectors take the same quantized H, d and y, so the
comparison measures the fixed-point arithmetic of sections 3 to 6 alone.

15.1 Channel set
----------------

The channel set is written by the generator
``tests/accuracy/fzm_case_generator.sv`` into
``tests/cases/accuracy_channels.hex`` (a descriptor and four H column words
for each case), ``accuracy_vectors.hex`` (16 received vectors for each case)
and ``accuracy_symbols.hex`` (the 256-QAM bits that were sent). The generator
uses its own random number generator, so every simulator writes the same
files. ``tests/accuracy/run.sh cases`` regenerates them.

Channel elements are complex Gaussian with an rms of 0.25. The SNR is taken
per receive antenna with four layers of unit power, so the noise variance is
0.25 / SNR and d is that variance with 12 fraction bits (102, 10 and 1 at
10, 20 and 30 dB). A received vector is H s + n for random 256-QAM symbols s,
rounded and saturated to the vector format, which clips 0.55% of the parts.
The classes are listed in the next table.

========================  =====  ===================================================
Class                     Cases  Construction
========================  =====  ===================================================
Random                    500    100 at 10 dB, 100 at 20 dB, 300 at 30 dB
Padded                    120    rank 1, 2 and 3 at 20 and 30 dB, zero columns with
                                 d = 0x1000, last layers and other positions
Weak layer                100    one column 20 to 30 dB weaker, 30 dB
Collinear, no noise       30     two equal, opposite or j-rotated columns, d = 0,
                                 two with h_1 = h_2 = (1045, 0, 0, 0)
Collinear, 30 dB          30     as above with noise and d = 1
========================  =====  ===================================================

15.2 Method
-----------

The reference computes G = (H^H H + D)^-1 H^H by Gauss-Jordan elimination
with partial pivoting in double precision and divides each row by the real
part of its diagonal element of G H. Its symbols are limited to the range of
x, and its hard decision is the nearest 256-QAM point. The model runs with
unbias set.

The filter error is the power of the difference between the model's F and
the reference filter over the power of the reference filter, taken over the
rows of unpadded layers. The symbol error is formed in the same way from x.
Both are given over the whole group (mean) and for the worst case. Agreement
is the fraction of 256-QAM decision bytes that equal the reference's. The
symbol error rates count decisions that differ from the sent symbol.

15.3 Results
------------

The next table gives the results of ``tests/accuracy/run.sh``, which also
runs the model's self-test. Errors are in dB, rates in percent. The
weak-layer cases are split into the weak layer and the other three layers.

==================  =====  ======  =======  ======  =======  =========  ==========  =========
Group               Cases  F mean  F worst  x mean  x worst  Agreement  SER double  SER model
==================  =====  ======  =======  ======  =======  =========  ==========  =========
Random, 10 dB       100    -55.3   -44.9    -52.3   -41.8    98.92      95.30       95.27
Random, 20 dB       100    -46.0   -35.8    -42.0   -30.1    96.80      80.17       80.05
Random, 30 dB       300    -30.7   -17.9    -22.8   0.4      95.07      35.06       35.26
Padded, rank 1      29     -72.1   -67.3    -75.9   -69.5    100.00     34.48       34.48
Padded, rank 2      55     -64.3   -56.5    -63.6   -50.4    99.77      28.01       27.84
Padded, rank 3      36     -60.8   -54.8    -58.1   -50.1    99.60      33.39       33.28
Weak, other layers  100    -19.8   -8.1     -19.3   -4.5     76.52      23.00       33.94
Weak, weak layer    100    -1.4    -0.3     6.4     11.8     6.31       98.44       99.19
Collinear, 30 dB    30     -10.6   -2.2     -9.6    -2.3     57.60      56.30       56.56
==================  =====  ======  =======  ======  =======  =========  ==========  =========

The implementation loss on the random classes is at most 0.2 percentage
points of 256-QAM symbol error rate.

Every padded row of F is exactly zero with unbias set and with it clear,
every padded symbol is zero, and no padded case counts a saturated
reciprocal. The collinear cases without noise have no reference, because
H^H H is singular. They count 21 saturated reciprocals of non-zero rows in
30 cases.

The error grows with the SNR. A smaller d leaves an ill-conditioned channel
less regularized, so the residual c becomes small against its LSB and the
rows of G become large against their range. An element of G_k is at most
1 / (2 sqrt(d)), reached where the residual norm equals sqrt(d), and this
bound exceeds the range of G for d below 4 LSB.

The 16-bit formats of section 2 have one known weakness. A layer 20 to 30 dB
weaker than the others saturates its own rows (334 saturated elements of F
in the weak-layer class). Through the row update the saturated G_k also
corrupts the other rows, and the symbol error rate of the other layers rises
from 23% to 34%. The formats are kept because the G buffer word is fixed at
16-bit I and Q, and the loss on the random classes stays as small as stated
above. A wider internal format for G, v and c is the remedy if such
channels matter.

From release 1.3 on, software can see these channels. Every estimate in
which sat clipped a stored value counts in COUNT_FILTER_SAT and sets
ERRORS[6] (section 8.4), so link adaptation can lower the rank when they
occur. The accuracy test reports the flagged estimates of each class of the
channel set of section 15.1, with unbias on and off, as the next table gives
(``make eco1_accuracy``).

========================  =====  ==================  ==================
Class                     Cases  Flagged, unbias 1   Flagged, unbias 0
========================  =====  ==================  ==================
Random, 10 dB             100    0                   0
Random, 20 dB             100    0                   0
Random, 30 dB             300    5                   1
Padded, rank 1 to 3       120    0                   0
Weak layer                100    97                  82
Collinear, 30 dB          30     0                   0
Collinear, no noise       30     17                  9
========================  =====  ==================  ==================

The padded class flags nothing, since a padded layer stores only zeros, the
divisor 1.0 and rows that it leaves as they were. The weak-layer class is
flagged in 97 of 100 estimates with the gains computed and in 82 without,
because the gain and scale operations of the weak row clip too.

15.4 Pass figure
----------------

The model passes when at least 95.0% of the 256-QAM hard decisions of the
random cases at 30 dB equal those of the double-precision detector (the
model reaches 95.07%, 18254 of 19200), and when every padded row and symbol
is exactly zero with no saturated reciprocal counted. The bench fails
otherwise.

The figure of 95.0% lies 0.07 points under the model's own result. It is a
regression bar taken from that result, so that a change to the arithmetic
that costs agreement fails the bench, and it derives from no stated
requirement. The arithmetic is specified bit-exact against the model
(sections 3 to 6), and no accuracy against double precision is specified.


16. Portrait derivative
=======================

The portrait derivative has the function of release 1.3 bit for bit and
cycle for cycle, with the same ports, registers, constraints and bench, in
an outline of 1:1.5 turned upright. The data flow from south to north: the H
link and the received vectors enter at the south edge, and the equalized
output leaves at the north edge. It is synthesized afresh from the release
1.3 sources with the base synthesis script and settings, and its top module
stays ``fuzhou_mmse``. Its netlist therefore differs from that of release
1.3, and its views carry the name ``fuzhou_mmse_portrait`` (integration
notes). Two configurations judge the one layout, at 1.0 ns and at 0.909 ns,
against every limit of the grade, with the aspect taken as height over width
(1.485 to 1.515) and the die area at most 40,450 um2. Figures in this section
come from run 16 (runs table) unless another source is named.

16.1 Outline
------------

The outline was sized from the first synthesis of the derivative, with the
growth from synthesis to the routed design that the release 1.3 ECO showed
(run 14, 7,818 um2 of routed standard cells for 6,471.6 um2 synthesized). The
synthesized netlist holds 47,662 cells, of which 7,439 are registers and ten
are SRAMs. The estimate is given in the next table.

=====================================  =============  ==========================================
Item                                   Area (um2)     Basis
=====================================  =============  ==========================================
Synthesized standard cells             6,465.7        47,652 cells
Standard cells on the routed design    7,810.9        growth of 1.208 from run 14
Taps and end caps                      183.0          run 14
SRAMs                                  14,044.8       10 of 16.72 x 84 um
Total on the routed design             22,038.7
Core at 56%                            39,354.8
=====================================  =============  ==========================================

The die is kept at exactly 1.5:1 upright with margins of 1.08 um. In whole
rows (0.27 um) and sites (0.054 um) this needs a row count of 1 modulo 3,
with (10 n - 40) / 3 sites. Of those row counts, 901 comes nearest to the
estimate, 0.19% under it, as the next table gives.

=====================  =====================================  ==================
Outline                Size                                   Area (um2)
=====================  =====================================  ==================
Core                   161.46 x 243.27 um (2,990 sites,       39,278.4
                       901 rows)
Die                    163.62 x 245.43 um, aspect 1.500       40,157.3
=====================  =====================================  ==================

The die is 0.66% larger than that of releases 1.2 and 1.3 (39,892.6 um2),
within the limit of 40,450 um2. The routed design of run 16 holds 52,428
placed cells (7,770.6 um2) and fills 55.97% of the core.

16.2 SRAM rows
--------------

A row of the base's five pairs (217.2 um) is wider than the core, so the ten
SRAMs stand in two rows of five, flush with the east edge of the core: the H
buffer along the south edge beside the H pins and the G buffer along the
north edge beside the output pins. Each row is one single SRAM behind a
channel of its own, then two pairs back to back around their channels, and
is 113.6 um wide. The SRAMs keep their pin edges vertical, since their pins
are M4 shapes on the long edge, reached along the horizontal M4 tracks. Each
is oriented so that its pin edge faces a channel and its read data (the
lowest 36.6 um of the pin edge in R0) face the logic band: MX and R180 in
the south row, R0 and MY in the north row. The address, enables and clock
pins then lie at the outer end of each channel. The places are given in the
next table, with x as the west edge in die coordinates.

========  ===========  ===========  ========================  ============
SRAM      x (um)       y (um)       Buffer and bank           Orientation
========  ===========  ===========  ========================  ============
H0        58.94        1.08         H buffer, bank 0          MX
H1        75.66        1.08         H buffer, bank 1          R180
H2        102.38       1.08         H buffer, bank 2          MX
H3        119.10       1.08         H buffer, bank 3          R180
H4        145.82       1.08         H buffer, bank 4          MX
G0        58.94        160.32       G buffer, bank 0          R0
G1        75.66        160.32       G buffer, bank 1          MY
G2        102.38       160.32       G buffer, bank 2          R0
G3        119.10       160.32       G buffer, bank 3          MY
G4        145.82       160.32       G buffer, bank 4          R0
========  ===========  ===========  ========================  ============

The channels lie at x = 48.94 to 58.94, 92.38 to 102.38 and 135.82 to
145.82 um in both rows. The pins of an SRAM in R0 or MY lie on M4 tracks only
when its y is a whole number of M4 pitches (0.048 um), so the north row
stands 0.03 um below the top of the core. Each SRAM's clock gate is fixed in
the channel row that holds the SRAM's clock pin, at the south end of the
south channels and the north end of the north channels, as in section
14.6.1. A soft placement blockage keeps the global placer out of each
channel.

16.3 Logic regions
------------------

Rows start 2.16 um from the SRAMs along the band and 1.08 um beside them.
The logic has three regions, given in the next table.

=================  ==============================  ==========  =========================================
Region             Extent (um)                     Area (um2)  Logic
=================  ==============================  ==========  =========================================
South strip        x 1.08 to 47.86, y 1.08 to      4,031       H port and its skid buffer, vector port
                   87.24                                       registers, at the south pins
Band               x 1.08 to 162.54, y 87.24 to    11,451      sequencer above the H buffer, filter
                   158.16                                      engine, apply unit below the G buffer
North strip        x 1.08 to 47.86, y 158.16 to    4,033       output registers and skid buffer, at the
                   244.35                                      north pins
=================  ==============================  ==========  =========================================

The H read, the G write and the G read each cross one channel's depth, as in
the base. A received vector crosses about 200 um from the south strip to the
apply unit (about 240 um in the base). The band holds its cells more densely
than the base's band, so routing congestion and the broadcast stages E2 and
E9 were judged at placement and global route (run 16 record).

16.4 Pins
---------

Every port stays registered at the macro edge, so the south and north pins
stand in the strips beside the SRAM rows and not in front of them, where
they would lie at least 86 um from their first register. The pins are laid
out by the derivative's pin script from the outline and the ports found in
the netlist: each run takes its buses in bit order, spread evenly over its
span and alternating between its two layers, and an M5 pin keeps clear of
the M5 supply straps. The pins by edge are given in the next table.

=====  ================================================  =====  ========  ==========================
Edge   Ports, in order from west or south                Pins   Layers    Span (um)
=====  ================================================  =====  ========  ==========================
South  ``rx_block``, ``rx_data``, ``rx_valid``,          237    M5, M7    x from 2.17 to 47.87
       ``rx_ready``, ``h_valid``, ``h_ready``,
       ``h_data``
North  ``eq_valid``, ``eq_ready``, ``eq_data``           162    M5, M7    x from 2.22 to 47.82
West   scan pairs of chains 0 to 14; clocks, resets,     118    M4, M6    y from 9.04 to 236.37
       APB, ``scan_en`` and chain 15's pair
East   none                                              0
=====  ================================================  =====  ========  ==========================

On the west edge the scan pairs of the 15 core chains stand every 16.22 um
from y = 9.0 um, chain 0 at the south, since each chain takes a stripe of
flip-flops in the order of its pins (section 14.5). The other 88 pins stand
0.7 um apart from y = 92.27 to 161.17 um, beside the band, and step over the
scan pairs that lie there. ``pclk`` and ``presetn`` are at 93.66 and
94.35 um, ``scan_en`` at 159.76 um, ``rst_n`` at 160.48 um and ``clk`` at
161.17 um.

16.5 Power grid and clock
-------------------------

The supply mesh of section 14.4 is laid on the new outline with the same
layers, widths, pitches and vias, and its M5 straps cross both SRAM rows and
join their M4 supply bars. ``clk`` enters on the west edge, and its tree is
built with the settings of section 14.6 from that pin. It balances the
registers of the whole core with the SRAM clock gates of both rows, which
the tree reaches early by the gate's delay as in the base.

16.6 Register stages
--------------------

The derivative keeps the register stages of release 1.3, and its floorplan
adds the H write from the skid buffer entries in the south strip to the
pins of the H buffer SRAMs, up to about 100 um across the strip and the row
plus the depth of a channel. Its stage table, "Fuzhou-MMSE register stages
of the portrait" (section 1.3), budgets that stage H1 with the window of the
row address stage A2, 509 to 709 ps at the 909 ps period, since both cross
to the address and enable pins of an SRAM row. Every stage must have
positive slack at SS after routing, and the loosest must be within 250 ps of
the tightest.


17. Spare cells
===============

Release 1.5 adds spare cells to the portrait derivative of section 16, so
that a later change of a few gates can be made in the metal and via layers
alone. The spare plan serves any small change and is fixed before a change
is opened. The outline, the SRAM rows, the pins, the power grid, the clock
entry and every stage of section 16 are kept, so the core keeps its size and
its utilization rises by the area of the spares.

17.1 Island
-----------

Spares stand in islands of one fixed mix of LVT cells, given in the next
table. One TIELOx1 ties every input of its island, the flip-flop's clock,
scan enable and scan input included, so the tie cell drives 25 inputs.

===============  =====  ==========  ============================================
Cell             Count  Width (um)  Use
===============  =====  ==========  ============================================
INVx1            2      0.162       inversion, buffering of a short net
NAND2xp5         2      0.216       AND and OR terms
NOR2xp33         2      0.216       AND and OR terms
AOI22xp5         1      0.324       two-term sum of products
OAI22xp5         1      0.324       two-term product of sums
XOR2xp5          1      0.486       parity, compare
BUFx2            1      0.270       repeater for a longer new net
SDFHx1           1      1.350       state bit, with a scan twin
TIELOx1          1      0.162       ties the island's inputs
===============  =====  ==========  ============================================

An island is 12 cells of 4.104 um of row, 1.108 um2. It is placed as two
abutting rows of about 2.1 um centred on its grid point: the flip-flop, the
tie cell, the inverters and the buffer in the lower row, the other gates in
the upper row. Every cell takes its row's orientation.

The names begin with ``spare_`` and give the island's number: the cells of
island 7 are ``spare_7_inv_0``, ``spare_7_inv_1``, ``spare_7_nand_0``,
``spare_7_nand_1``, ``spare_7_nor_0``, ``spare_7_nor_1``, ``spare_7_aoi``,
``spare_7_oai``, ``spare_7_xor``, ``spare_7_buf``, ``spare_7_flop`` and
``spare_7_tie``, and its tie net is ``spare_7_low``, since a net may not
share its name with a cell in the netlist. Outputs are left
unconnected. Islands are numbered by region (south strip, band, north
strip), then by row from the south and by column from the west.

The gates and the tie cell are dont_touch, so that the repair steps of
placement, clock tree and routing neither remove nor resize them. The
flip-flop is not, because a dont_touch flip-flop stops the clock tree
builder. With its clock tied low it is no sink of any tree, and it is in no
scan chain, on no clock net and on the tie net of no other island.

17.2 Grid
---------

Islands stand on a regular grid over the three logic regions of section
16.3, none in a channel or a halo. The grid is derived from coverage, not
from area: every cell of a logic region must lie within 15 um of the centre
of an island. Each region of width W and height H is cut into nx by ny
equal tiles, with nx = ceil(W / 21 um) and ny = ceil(H / 21 um), and an
island stands at the centre of each tile. The pitch is then at most 21 um,
the outer islands lie at most 10.5 um from their region's edge, and no point
of a tile lies farther than half its diagonal from its island. The stage
reads the regions from the core and the SRAM rows of the database, so the
grid follows the outline. The next table gives the grid of the portrait.

============  ===============  =======  ==============  ===========  =====
Region        Size (um)        Tiles    Pitch (um)      Half         Isl.
                                                        diagonal
============  ===============  =======  ==============  ===========  =====
South strip   46.78 x 86.16    3 x 5    15.59 x 17.23   11.62        15
Band          161.46 x 70.92   8 x 4    20.18 x 17.73   13.44        32
North strip   46.78 x 86.19    3 x 5    15.59 x 17.24   11.62        15
============  ===============  =======  ==============  ===========  =====

The 62 islands hold 744 cells, 68.7 um2, 0.17 points of the core's
utilization. The worst half diagonal leaves 1.56 um for the offset of an
island's centre from its grid point after legalization, and the spare check
allows 1 um. Note that the strips need five rows of islands: at four, their
pitch would be 21.5 um.

17.3 Placement
--------------

The islands are made in a stage of their own after global placement and the
scan stitch, and before placement repair. The stage puts each island's two
rows on the free sites nearest to its grid point (clear of the SRAM halos,
the taps, the channel blockages and other islands), and the legalization of
placement repair then legalizes them with the rest of the logic. Fixed
islands were tried first: the logic then moved around 62 fixed obstacles,
and the clock tree builder made 813 buffers for the same sinks instead of
576, which cost 0.54 mW of clock power (run 18 record). The spare cells add
no net but their tie nets, so the scan chains, the scan_en tree and the
clock tree are built as in release 1.4.

The cells in the channels are outside the 15 um rule: the ten SRAM clock
gates at the SRAM clock pins, and the buffers and hold cells that repair
places in a channel or beside an SRAM pin. They lie up to 85 um from the
nearest island. A change that needs a gate there takes a spare at the edge
of the band or strip and a longer route.

17.4 Spare check
----------------

An own check reads a database and fails when an island is missing or
incomplete (a cell of the mix missing, of another master, or unplaced),
when a cell of a logic region lies farther than 15 um from the centre of the
nearest island, when a spare input is not on its own island's tie net, or
when a spare is in a scan chain or on a clock net. It gives the worst
distance and the number of channel cells left out. On the database of a
metal-only change it reads the list of the spares that the change uses from
the change's plan (section 18) and holds every other spare to the same
rules.

17.5 Later changes
------------------

A change that uses spares joins their inputs to existing nets, moves the
cut loads to their outputs, and leaves every cell where it stands. A change
that uses a spare flip-flop must also join it to the clock tree at a leaf
buffer and stitch it into the scan chain that passes nearest, in metal, and
its sign-off lists the flip-flop under the frozen clock tree's exceptions
with that reason. A spare's tie net loses the inputs that the change takes.

18. Metal-only ECO of release 1.5
=================================

The revision 0x464D0003 of the interface specification (section 7) is made
on the routed and filled database of section 17 in the metal and via layers
alone. STATUS.busy takes the H port's open estimate, and the ID reads
0x464D0003. No cell is added, removed, moved or resized, fill included.

18.1 Gate-level change
----------------------

Two cones change. In the ``clk`` domain the busy bit of the core's status
snapshot (``u_apb_regs.status_data[86]``) is loaded from the NAND2
``u_apb_regs._0791_`` of two AND5 terms, each the AND of inverted busy
terms of the units. Its input A (net ``u_apb_regs._0492_``) becomes that
term ANDed with no open estimate, so that the bit reads 1 while the column
count of the H port (``u_h_port.column[1:0]``, whose flip-flops give the
inverted count on QN) is not 0. In the ``pclk`` domain the read data bit 0
(``u_apb_regs.prdata[0]``) is loaded from the NOR2 ``u_apb_regs._0592_`` of
the zeroing term of reset and unmapped addresses and the inverted read data
bit (net ``u_apb_regs._0294_``). Its input B takes a term that is 0 for a
read of offset 0x000 (``paddr[5:2]`` zero). The next table gives the spares
used, each in the island nearest to the pins that it joins.

================  ======  ==========  ============================  ======================
Spare             Island  Region      Inputs                        Output net
================  ======  ==========  ============================  ======================
spare_5_nand_0    5       S strip     ``u_h_port._001_``,           ``eco2_open``
                                      ``u_h_port._002_``
spare_25_inv_0    25      band        ``u_apb_regs._0492_``         ``eco2_idle_n``
spare_25_nor_0    25      band        ``eco2_idle_n``,              ``eco2_idle``
                                      ``eco2_open``
spare_23_nor_0    23      band        ``net4868``, ``net4869``      ``eco2_index_low_zero``
spare_23_nor_1    23      band        ``net4870``, ``net4871``      ``eco2_index_high_zero``
spare_23_inv_0    23      band        ``u_apb_regs._0294_``         ``eco2_read_bit``
spare_23_aoi      23      band        A1, A2: the two index zeros,  ``eco2_read_bit_n``
                                      B1, B2: ``eco2_read_bit``
================  ======  ==========  ============================  ======================

``u_h_port._001_`` and ``u_h_port._002_`` are the QN nets of
``u_h_port.column[0]`` and ``column[1]``. ``net4868`` to ``net4871`` are
``paddr[2]`` to ``paddr[5]`` behind their input buffers. Island 5 stands
beside the column flip-flops in the south strip, and ``eco2_open`` crosses
about 90 um to island 25 beside ``u_apb_regs._0791_``. Island 23 stands
beside the APB read multiplexer. The pins that are cut and the nets that
take them are given in the next table.

=========================  =============================  ==================
Pin                        Net before                     Net after
=========================  =============================  ==================
``u_apb_regs._0791_/A``    ``u_apb_regs._0492_``          ``eco2_idle``
``u_apb_regs._0592_/B``    ``u_apb_regs._0294_``          ``eco2_read_bit_n``
=========================  =============================  ==================

The new terms are, with c0 and c1 the column count and p the APB address:

- ``eco2_idle`` = ``_0492_`` AND NOT (c0 OR c1), so the snapshot's busy bit
  is the old bit OR c0 OR c1.
- ``eco2_read_bit_n`` = ``_0294_`` AND NOT (p[5:2] = 0), so the read data
  bit 0 is the old bit OR a read of offset 0x000, zeroed on reset and for
  unmapped addresses as before.

The change uses seven spares and no flip-flop, within the three to eight of
the plan. The gates stay in their islands, and the islands' other cells stay
on their tie nets.

18.2 Nets routed again
----------------------

Exactly the nets whose pins change are routed again, and every other net
keeps its wiring. They are the 11 existing nets that gain or lose a pin
(``u_h_port._001_``, ``u_h_port._002_``, ``u_apb_regs._0492_``,
``u_apb_regs._0294_``, ``net4868`` to ``net4871`` and the tie nets
``spare_5_low``, ``spare_23_low`` and ``spare_25_low``) and the 7 new nets
of the table above, 18 nets in all. The ECO stage reads the change from the
plan file of its flow, which the spare check reads too.

18.3 Sign-off of the change
---------------------------

The patched sources are synthesized with the base script as the reference
netlist for equivalence, and the ECO's routed netlist must be proved equal
to it. The ECO is judged at both grades with part A's routed database as the
frozen start, keeping base layers, clock tree, ports, pins, pin order,
outline and the power mesh layers M8, M9 and their vias. Its goals are 0
cells added, removed, moved and resized and the 18 nets of section 18.2. A
report compares the ECO's GDS with part A's layer by layer, and fails when
any layer below M1 changed.

19. Link repairs of release 1.6
===============================

Release 1.6 makes the revision 0x464D0004 of the interface specification
(section 7) from the sources of section 18, with three changes. The ready
registers of the H link and the vector link also take the ``rst_n`` pin
(section 13.2). The H port abandons an estimate that no column has followed
for 1,024 cycles (section 8.1). The output register of the apply unit does
not load at an edge where the unit's reset acts, so ``eq_data`` holds while
``eq_valid`` falls. The ID reads 0x464D0004.

19.1 Layout
-----------

The abandonment adds a counter of ten flip-flops to the H port and a second
source of skid buffer entries, which would need ten spare flip-flops joined
to the clock tree and the scan chains and a carry chain across as many
islands. The revision is therefore laid out afresh by the stage scripts of
sections 16 and 17 from its patched sources, with the outline, SRAM rows,
pins, power grid and spare grid of part A. Its abstract holds the same pins,
obstructions and supply straps as part B's, so a top level that placed the
portrait places it without change. Two configurations judge the layout, at
1.0 ns and at 0.909 ns, against the limits of part B.

19.2 Register stages
--------------------

The stage check of the revision reads the portrait's stage table (Register
stages of the portrait), which holds the G write stage G1 of section 11.3.
On the routed database all 18 stages have positive slack at 0.909 ns, from
27.5 to 233.8 ps (spread 206.3 ps, Stage slack of release 1.6). On the
placed database H1 lies below its window, at 480.4 ps against 509 ps.
