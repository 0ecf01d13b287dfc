..
   ===========================================================================
   interface.rst : ports, registers and port behaviour of fuzhou_mmse
   ===========================================================================

====================================
Fuzhou-MMSE interface specification
====================================

1. Overview
===========

``fuzhou_mmse`` has three valid/ready links in the core clock domain (H
columns in, received vectors in, equalized symbols out), an APB3 slave in the
APB clock domain, and scan ports. Every output comes from a flip-flop. This
specification gives what is seen at the ports and registers, fully enough to
verify the block from it. The arithmetic and the word formats are those of
the block specification (sections 2 to 7).

2. Ports
========

The ports are listed below. Every input is sampled and every output changes
at the rising edge of its clock.

=============  ====  =====  =====  ==============================================
Port           Dir   Width  Clock  Function
=============  ====  =====  =====  ==============================================
clk            in    1             core clock, 1.0 or 1.1 GHz by grade
rst_n          in    1      clk    core reset, synchronous, active low
h_valid        in    1      clk    H column offered
h_ready        out   1      clk    H column accepted when h_valid is 1
h_data         in    128    clk    H column word
rx_valid       in    1      clk    received vector offered
rx_ready       out   1      clk    vector accepted when rx_valid is 1
rx_data        in    96     clk    received vector, four antennas
rx_block       in    9      clk    block index of the vector
eq_valid       out   1      clk    equalized output offered
eq_ready       in    1      clk    output taken when eq_valid is 1
eq_data        out   160    clk    four symbols with hard decisions
pclk           in    1             APB clock, 200 MHz, asynchronous to clk
presetn        in    1      pclk   APB reset, synchronous, active low
psel           in    1      pclk   APB select
penable        in    1      pclk   APB enable
pwrite         in    1      pclk   APB write
paddr          in    12     pclk   APB byte address
pwdata         in    32     pclk   APB write data
prdata         out   32     pclk   APB read data
pready         out   1      pclk   APB ready
pslverr        out   1      pclk   APB error
scan_en        in    1             scan shift enable, 0 in the functional mode;
                                    opens all 109 clock gates, the ten of the
                                    SRAMs included
scan_in        in    16            scan chain inputs
scan_out       out   16            scan chain outputs
=============  ====  =====  =====  ==============================================

A transfer on a link takes place at a rising edge of ``clk`` at which both
valid and ready are 1. A source may offer a word at any time and must hold
it until it is taken. ``eq_data`` holds its value while ``eq_valid`` is 0,
and while ``eq_valid`` is 1 and ``eq_ready`` is 0.

3. Links
========

3.1 H columns
-------------

An estimate is four consecutive H columns with the same block index, taken
as columns 0 to 3 (layers 0 to 3) in order of acceptance. An estimate of
which one to three columns have been accepted is abandoned when ``h_valid``
is 0 in 1,024 consecutive cycles after its latest column (section 5).
``h_ready`` is 0 while the core is in reset and in the cycle that follows
any edge that samples ``rst_n`` low (section 6.1), before the core has
received its configuration after a reset, while ``enable`` is 0, and while
the H buffer cannot take a word. The modulation and the unbias bit in force in the core when an
estimate's first column is accepted are those of that estimate.

3.2 Received vectors
--------------------

``rx_ready`` is 1 only in a cycle in which the apply unit can take a vector
at once. It is 0 while the core is in reset and in the cycle that follows
any edge that samples ``rst_n`` low, before the configuration has been
received, while ``enable`` is 0, while a vector waits for its estimate,
and while the output side could not take the result at the fixed latency.
Without contention a vector is accepted every 8 cycles. A vector accepted
at edge n has its output word offered so that ``eq_valid`` is first sampled 1
at edge n + APPLY_LATENCY, when the output buffer held no earlier word.
Outputs leave in the order in which vectors were accepted.

3.3 Equalized output
--------------------

For each accepted vector one output word is offered. Layer k holds x_k and
its hard-decision bits, computed with the filter and modulation to which the
vector is bound (section 4). A vector that has no filter gives an all-zero
word.

4. Per-block state and binding
==============================

4.1 State
---------

The core keeps three fields for each block b from 0 to 272:

=========  =====  ==========================================================
Field      Bits   Meaning
=========  =====  ==========================================================
written    1      the G buffer holds a complete filter of b
pending    2      estimates of b accepted and neither written nor dropped
mod        2      modulation of the filter in the G buffer
=========  =====  ==========================================================

The filter of b is valid when written is 1 and pending is 0. A core reset
clears written and pending of every block.

The state changes on these events:

- First column of an estimate of b accepted: if pending is 2, the estimate
  is a third pending estimate and is dropped (section 5); otherwise pending
  is raised by 1.
- Last row of an estimate of b written: pending is lowered by 1, written is
  set, and mod takes the estimate's modulation.
- Estimate of b dropped after its first column raised pending (disagreeing
  columns or an abandoned estimate, section 5): pending is lowered by 1 and
  written is cleared, so that no later vector uses a filter of b written
  before the dropped estimate. The next written event of b sets it again,
  also when it completes an older estimate that was still pending.

4.2 Binding
-----------

A vector is bound to its block's state at the edge at which it is accepted.
A vector and a first column of the same block accepted at one edge are taken
in that order: the vector sees the state before the column.

========================================  ====================================
State of block b at acceptance            Outcome
========================================  ====================================
b of 273 or more                          all-zero output, counted
pending 0, written 1                      uses the current filter and mod
pending 0, written 0                      all-zero output, counted
pending p of 1 or 2                       waits for the p-th pending estimate
========================================  ====================================

A waiting vector is released when the estimate that it waits for is written
(it then uses that estimate's filter and modulation) or dropped (it then
gives an all-zero output, counted). An estimate accepted after the vector
never changes its result: rows that the engine writes for b are held back
while a vector bound to the older filter of b still reads. While a vector
waits, ``rx_ready`` is 0.

4.3 Ordering contract
---------------------

The source must keep two rules, which the block relies on and does not check:

- a vector that needs an estimate is offered only after that estimate's first
  column has been accepted;
- a block's next estimate is offered only after the last vector that needs
  the old one has been accepted.

A vector offered earlier than the first rule allows is equalized with the
filter that is valid at its acceptance, or gives an all-zero output.

5. Error cases
==============

Every error case has a defined outcome, and none stalls a link. The table
gives each case, its outcome and the sticky bit and counter that record it.

.. list-table::
   :header-rows: 1
   :widths: 32 36 16 16

   * - Case
     - Outcome
     - ERRORS bit
     - Counter
   * - H column with block 273 or more
     - column discarded; a partial estimate in progress is dropped
     - h_index, and disagree for a dropped partial estimate
     - DROPPED for a dropped partial estimate
   * - column of another block before the fourth column of an estimate
     - partial estimate dropped; the column starts a new estimate
     - disagree
     - DROPPED
   * - first column while pending is 2
     - all four columns discarded
     - third_pending
     - DROPPED
   * - estimate of which one to three columns were accepted, followed by
       1,024 consecutive cycles with ``h_valid`` 0
     - partial estimate dropped at the edge that ends the 1,024th cycle; a
       vector waiting for it gives an all-zero output
     - disagree
     - DROPPED
   * - H buffer full
     - ``h_ready`` 0 until a word is free
     - none
     - none
   * - vector with block 273 or more
     - all-zero output
     - rx_index
     - ZERO
   * - vector with no filter and no pending estimate, or whose estimate was
       dropped
     - all-zero output
     - no_filter
     - ZERO
   * - divisor or gain of zero or less in a non-zero row
     - saturated reciprocal, section 5 of the block specification
     - recip_sat
     - RECIP_SAT
   * - a stored value of an estimate's filter computation clipped by
       saturation (block specification, section 4)
     - filter written as computed, counted when its last row is written
     - filter_sat
     - FILTER_SAT

Columns being discarded after a third pending estimate are the three words
that follow its first column, as long as they carry its block index; a word
with another index ends the discard and is taken as a first column.

The 1,024 cycles of an abandoned estimate are counted from the edge that
accepted its latest column, and a cycle with ``h_valid`` 1 starts the count
again whether or not ``h_ready`` is 1. A source that has offered a column
and waits for ``h_ready`` therefore never loses its estimate. The drop is
that of a partial estimate ended by another block's column, so a vector
waiting for the estimate is released with an all-zero output and the vector
link moves on. A third pending estimate that is abandoned is discarded with
no further count.

6. Resets
=========

Each reset acts on its own domain only. At power-up both resets start low,
and ``rst_n`` rises only after ``presetn`` has been sampled low at two edges
of ``pclk``.

6.1 Core reset
--------------

``rst_n`` is sampled by a register in each unit and acts on the core from
the second edge at which it is sampled low, so a low pulse of one cycle
resets the core. While the core is in reset, ``h_ready``, ``rx_ready`` and
``eq_valid`` are 0. ``h_ready`` and ``rx_ready`` are also 0 in the cycle
that follows the first edge that samples ``rst_n`` low, so no transfer on
either input link completes at the edge after it. A word offered then is
held by its source and accepted once the configuration has returned, and a
transfer that completed at the first edge is work in flight. A core reset
empties the H buffer, the engine, the apply unit and the output buffer (work
in flight is lost without an output), clears the per-block state, the sticky
errors and the counters, and clears the core's copy of the configuration.
After ``rst_n`` rises, the APB side sends the configuration again.
``h_ready`` and ``rx_ready`` can rise only after it has arrived, within 64
core cycles of the first edge at which ``rst_n`` is sampled high. A word
offered in the first cycle after the reset is held by the source and
accepted then.

The APB side is unaffected by a core reset. Its registers keep their values,
APB accesses complete as usual, STATUS.core_ready reads 0 until the
configuration has arrived, and the counters read their last values until the
core sends new ones.

6.2 APB reset
-------------

While ``presetn`` is 0, ``pready`` is 0 and no access completes. The APB
reset acts when ``presetn`` is sampled low at two consecutive edges of
``pclk``, so a single low sample resets nothing, although ``pready`` is 0 in
the cycle that follows it. The APB reset sets CONTROL, MODULATION and the
APB side's copy of the core's status to their reset values. After
``presetn`` rises, the APB side sends its configuration to the core, so that
the core then runs with ``enable`` 0: both links stop accepting at the next
transfer boundary, and estimates and vectors already accepted complete. A
CONTROL, MODULATION or CLEAR write that has not reached the core when the
APB reset acts may be lost. The reset configuration reaches the core within
12 ``pclk`` cycles after ``presetn`` rises. The core's per-block state,
counters and errors are not changed by the APB reset. An access may start in
the first cycle after ``presetn`` rises.

7. APB registers
================

The slave is APB3 with no wait states. ``pready`` is 1 in the access phase
(``psel`` and ``penable`` both 1) and 0 otherwise. ``prdata`` and
``pslverr`` are set at the end of the setup phase and hold until the next
one. ``pslverr`` is 1 for an address that is not mapped and for a write to a
read-only register, and the access then has no effect. ``paddr[1:0]`` is
ignored. The register map is given below.

=======  ==================  ====  ===========  ===============================================
Offset   Name                Type  Reset        Fields
=======  ==================  ====  ===========  ===============================================
0x000    ID                  RO    0x464D0004   identifier (earlier revisions below)
0x004    CONTROL             RW    0x00000002   [0] enable, [1] unbias
0x008    MODULATION          RW    0x00000000   [1:0] code: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
0x00C    STATUS              RO    0x00000000   [0] core_ready, [1] busy
0x010    ERRORS              RO    0x00000000   [0] h_index, [1] disagree, [2] third_pending,
                                                [3] rx_index, [4] no_filter, [5] recip_sat,
                                                [6] filter_sat
0x014    CLEAR               WO                 [0] 1 clears ERRORS and the counters
0x018    COUNT_FILTERS       RO    0            [15:0] estimates written
0x01C    COUNT_VECTORS       RO    0            [15:0] output words given
0x020    COUNT_ZERO          RO    0            [15:0] all-zero outputs of section 5
0x024    COUNT_DROPPED       RO    0            [15:0] estimates dropped
0x028    COUNT_RECIP_SAT     RO    0            [15:0] saturated reciprocals of non-zero rows
0x02C    COUNT_FILTER_SAT    RO    0            [15:0] clipped estimates written
0x030    FILTER_LATENCY      RO    constant     [15:0] cycles, engine take to last row written
0x034    APPLY_LATENCY       RO    constant     [15:0] cycles, vector accepted to output offered
0x038    ENGINE_INTERVAL     RO    constant     [15:0] cycles between filter starts
0x03C    LANES               RO    constant     [3:0] complex lanes of the filter engine
=======  ==================  ====  ===========  ===============================================

Bits not listed read 0 and are ignored on writes. Writes to ID, STATUS,
ERRORS, the counters and the constants give ``pslverr``; a read of CLEAR
reads 0. The counters saturate at 0xFFFF.

COUNT_VECTORS, and COUNT_ZERO for an all-zero word, count a vector when its
word enters the output buffer, 12 cycles after its acceptance or release and
before it is taken. ERRORS.rx_index is set at the vector's lookup, and
no_filter at its lookup or at its release by a drop.

COUNT_FILTER_SAT and ERRORS[6] record the same event, the last row written
of an estimate in which saturation changed a stored value of the filter
computation (block specification, sections 4 and 9.1). Like the other
counters and ERRORS bits, both are cleared by CLEAR and by a core reset, and
the core keeps them through an APB reset (section 6.2).

ID tells the revisions apart, as the next table gives. Each revision
behaves as the one before it in every respect that the table does not name.

==========  ===========================================  =====================================================
ID          Layouts                                      Change from the revision before
==========  ===========================================  =====================================================
0x464D0001  releases 1.0 to 1.2                          none; no COUNT_FILTER_SAT (an access to 0x02C gives
                                                         ``pslverr``), and ERRORS[6] reads 0
0x464D0002  release 1.3, the portrait of release 1.4     COUNT_FILTER_SAT and ERRORS[6]
            and part A of release 1.5
0x464D0003  part B of release 1.5                        STATUS.busy covers an incomplete estimate (below)
0x464D0004  release 1.6                                  ``h_ready`` and ``rx_ready`` 0 after the first edge
                                                         that samples ``rst_n`` low (section 6.1), ``eq_data``
                                                         held as a core reset acts, and an abandoned estimate
                                                         dropped (section 5)
==========  ===========================================  =====================================================

Before revision 0x464D0004 the two ready signals fall only at the second
edge of a core reset, so a column and a vector accepted at that edge are
lost with no output, error or count, and ``eq_data`` can take a new word at
the edge at which the reset acts, while ``eq_valid`` falls. An abandoned
estimate then stays open
until another column arrives, and a vector that waits for it holds
``rx_ready`` at 0 until then.

CONTROL and MODULATION take effect in the core within 12 ``pclk`` cycles
of the access. STATUS, ERRORS and the counters are a snapshot of the core that
is at most 12 ``pclk`` cycles old. For 12 ``pclk`` cycles after ``presetn``
rises they can also read their reset values or a snapshot taken up to 12
``pclk`` cycles before the APB reset acted. core_ready is 1 when the core holds a
configuration. busy is 1 while the H port holds a word, the H buffer holds a
committed estimate or reads one, or the engine, the apply unit or the output
buffer holds work. In revision 0x464D0002 the columns of an estimate that is
not yet complete do not make the core busy.

From revision 0x464D0003 on, busy is also 1 while the H port holds an
incomplete estimate: from the acceptance of its first column until its
fourth column is accepted, until it is dropped (a column of another block, a
column whose block is 273 or more, or, in revision 0x464D0004, its
abandonment; section 5) or until its fourth column is discarded (a third
pending estimate, section 5). A core
reset ends it too. The terms hand over without a gap: from the acceptance of
the first column of an estimate that completes until the core has written
the last row of its filter, the core's snapshot never holds busy 0, so
software that reads 0 knows that no accepted column is in the core.

An estimate that its source abandons after one to three columns holds busy
at 1 until it is dropped 1,024 cycles after its latest column in revision
0x464D0004, and until another column arrives in revision 0x464D0003.
Software for revision 0x464D0003 that waits for busy to read 0 before a core
reset or a change of MODULATION therefore waits at most 50 us, the slot
budget of the upstream symbol buffer, and may then reset the core anyway. The core reset then
discards the columns of the incomplete estimate, as every core reset does
(section 6.1), and they no longer hold busy at 1.
