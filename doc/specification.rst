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
one flat ASAP7 macro, ``fuzhou_mmse``, clocked at 1.0 GHz. The modem carries
two instances, one for each 100 MHz carrier.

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
- sat_n(x) limits x to [-2^(n-1), 2^(n-1) - 1].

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
are b0 = (x_I < 0) and b1 = (x_Q < 0). The amplitude level of a part is
L = the number of thresholds T_j with |x| > T_j (|x| of -32768 is 32768),
and the amplitude bits follow from L as in the second table. I parts give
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
gives the internal order.

The H buffer is a FIFO of column words, so estimates are filtered in the order
in which their fourth column is accepted. A block's first column carries the
modulation and unbias bit in force at its acceptance into the buffer. The
engine takes a complete estimate from the head of the buffer, reads its four
columns, computes the filter, and writes its four rows into the G buffer.
When the last row is written, the block's state is updated and its modulation
is stored with it.

9. Filter engine
================

(The operation table, the static schedule for the chosen number of lanes,
the engine interval and the filter latency are given here.)

10. Apply pipeline
==================

(The apply pipeline, its interval of 8 cycles and its latency are given here.)

11. Register stages
===================

(The stage table of the filter and apply datapaths, with the path-delay
window of each stage, is given here.)

12. Memories
============

Each buffer holds 1280 words in five SRAMs of 256 words. A slot needs 1092
words in each.

The H buffer is a circular FIFO of column words. Word w (0 to 1279) lies in
SRAM w div 256 at address w mod 256. The engine's read of a column wins over a
write from the H port; the H port holds its word for a cycle and the link is
held by its skid buffer.

The G row of block b, row r, lies in SRAM b mod 5 at address 4 (b div 5) + r,
so the four rows of a block share one SRAM and the highest address used is
219. An apply read wins over an engine write. The engine keeps the row in its
write-back register until the port is free. An apply vector reads one SRAM in
4 of every 8 cycles, so a write waits at most 4 cycles.

13. Clocks, resets and crossings
================================

(Clocking, reset behaviour and the crossings are given here.)

14. Floorplan, power grid, scan and clock gating
================================================

(The derived outline, macro placement, grid, scan chains and clock gating are
given here.)

15. Accuracy
============

(The model's error against a double-precision MMSE detector over the
committed channel set, and the pass figure for 256-QAM hard decisions, are
given here.)
