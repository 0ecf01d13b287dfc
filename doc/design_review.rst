..
   ===========================================================================
   design_review.rst : faults found in the plan and their cover
   ===========================================================================

================================
Fuzhou-MMSE design review record
================================

1. Scope
========

The plan was reviewed against the requirements by readers who had no part
in it. They worked concrete cases through it by hand and reported only faults
that they could show with a failing case. A second reading of the plan added
three cases on sequencing and resets. The change of release 1.1, the clock
gates of the SRAMs, was reviewed in the same way, and its findings are P1 to
P3. The change of release 1.2, the speed grade at 1.1 GHz on the same
layout, was reviewed against the implemented design of release 1.1, and its
findings are S1 to S7. The change of release 1.3, a count of clipped filter
estimates made as an ECO on the routed database of release 1.2, was reviewed
against the released design of release 1.2 before any flow run, and its
findings are F1 to F8. The portrait derivative of release 1.4 was reviewed
against the requirements and its plan, with the SRAM and technology
abstracts and no flow run, and its findings are Q1 to Q5. The spare cells
and the metal-only ECO of release 1.5 were reviewed against the requirements
and the plan, with the sign-off manual and the cell abstracts and no flow
run, and their findings are M1 to M8. Every finding is kept here with its
fix and the test or run that covers it.

The following budgets were recomputed and found to close: 136 complex
multiply-accumulates and 8 reciprocals per filter (68 lane cycles with two
lanes), 1092 of 1280 words in each buffer, a highest G address of 219, the
packing of the H, G and output words, the pins per edge (237 west, 162 east,
about 118 north), every port budget with at least 430 ps of slack, the SRAM
port occupancy (an apply vector uses 4 of every 8 cycles of one SRAM), and a
row of ten SRAMs with 8 to 12 um channels (207 to 227 um).

2. Findings
===========

The table lists each finding, its severity, the fix that the plan and the
specification now carry, and the bench run or flow run that covers it. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A vector bound at admission behind a skid buffer, up to three vectors
       after acceptance, is equalized with the next estimate when that
       estimate's first column arrives in between.
     - serious
     - A vector is bound at the rx handshake, ``rx_ready`` is 1 only when the
       apply unit takes the vector at once, and the engine holds row writes
       of a block while a vector bound to its older filter reads.
     - bench ``adjacent``: last vector of the old estimate and first column
       of the new one in adjacent cycles and in the same cycle, bit-exact
   * - R2
     - A vector of slot n+1 offered before its block's new estimate silently
       uses the filter of slot n.
     - serious
     - Ordering contract in both directions, in the interface specification
       (section 4.3) and the integration notes.
     - every bench run: sources obey the contract and the scoreboard binds
       each vector to the estimate that it needs
   * - R3
     - A core reset alone clears the valid bits while vectors of the slot
       still arrive, and both links stall for good.
     - serious
     - A vector whose block has no valid filter and no pending estimate, or
       an index of 273 or more, leaves at once with an all-zero output and is
       counted.
     - bench ``core_reset``: ``rst_n`` alone in mid-slot, then a full slot
       bit-exact with the counters checked
   * - R4
     - Two estimates of one block in the FIFO: the first validates the filter
       while the second is pending, and a vector reads rows of both.
     - serious
     - Two-bit pending count per block, valid only when written with none
       pending, third pending estimate dropped as an error.
     - bench ``reestimate``
   * - R5
     - A modulation written over APB reaches the core at no fixed point, so
       vectors near a slot boundary are sliced with the wrong constellation.
     - serious
     - Mode and modulation are captured with each estimate's first column,
       carried in the H word's spare bits, and stored with the filter at its
       last row.
     - bench ``modulation``
   * - R6
     - Collinear columns with zero noise give a divisor of zero or less after
       rounding, and padded layers would flood an error counter with zero
       gains.
     - serious
     - Every divisor of zero or less gives the saturated reciprocal in the
       model and the RTL, and only non-zero rows are counted.
     - bench ``collinear`` and ``padded``; model self-test
   * - R7
     - Behind a skid buffer, back-to-back vectors see latencies L, L+8, L+15,
       which pass 24 and differ from the status register.
     - serious
     - As R1, ``rx_ready`` follows the apply unit's 8-cycle slot, so the
       latency from acceptance is one constant.
     - bench ``latency``: every vector of a sustained stream against
       APPLY_LATENCY
   * - R8
     - A multiplier stage has about 150 ps of slack and an SRAM read into a
       bare register about 690 ps, a spread of 540 ps against 250.
     - serious
     - SRAM capture stages do part of the consumer's work, the die-crossing
       stage of the vector does the block lookup and G address, skid storage
       is folded into work stages, and each stage has a window in the stage
       table (block specification, section 11).
     - stage-window check on the placed design, and the routed stage slack
       report of run 6 (35.2 to 216.2 ps, spread 181.0 ps); the synthesized
       figures are reported as a prediction
   * - R9
     - An outline sized from synthesis area reads 56.1% and then grows to 59
       to 62% with scan, taps, tree, repair and hold buffers.
     - serious
     - The outline was first sized from synthesis with 5% for scan and 15%
       for tree, repair and hold buffers, plus taps. It is now derived from
       the measured routed area at 56%, and utilization is measured on the
       routed design.
     - floorplan check in CI; routed utilization of 56.01% in run 6
   * - R10
     - The size limit of 100,000 cells lets a netlist 2.4 times the plan
       pass the size check.
     - minor
     - None. The limit is twice the estimate on purpose, since synthesis
       settings alone move the count by half. The planned size is held by the
       placed-cell count against 50,000 and the choice of LANES.
     - placed-cell count in the runs table (51,362 in run 6)
   * - S1
     - Block 7 was filtered in slot n. In slot n+1 its estimate is dropped,
       pending returns to 0 with written still 1, and every vector of block 7
       in slot n+1 is equalized with the filter of slot n.
     - serious
     - A dropped estimate clears written, so its block has no filter until a
       later estimate is written. Vectors accepted before the dropped
       estimate's first column keep their binding.
     - bench ``errors``: drop an estimate of a block written earlier, then
       vectors of that block give all-zero outputs
   * - S2
     - A vector waits for estimate E1 of block 5. E2 of block 5 arrives,
       pending reaches 2, E1 is written and pending falls to 1, so the vector
       waits on and is equalized with E2.
     - serious
     - A waiting vector keeps the pending count seen at its handshake and
       counts its block's written and dropped events down. It reads when its
       own estimate is written, and later writes of that block are held until
       its reads are issued.
     - bench ``reestimate``
   * - S3
     - With a toggle handshake, a core reset alone restores the modulation or
       loses it depending on the number of earlier writes, and an APB reset
       alone can look like a new request.
     - serious
     - Both crossings are four-phase handshakes with levels. The APB side
       resends its configuration after either reset (it sees the core's
       configuration flag through a synchronizer), and the links stay closed
       until the core holds a configuration.
     - bench ``core_reset`` (two MODULATION writes before the reset) and
       ``apb_reset``
   * - P1
     - Release 1.1: the SRAM clock gate lands in the logic band, 86 um from
       the SRAM clock pin; the gated net is too long for the gate, and the
       SRAM pins see a transition over their limit.
     - serious
     - The floorplan script places each SRAM's gate in the channel row beside
       the SRAM's clock pin, 1.2 um from it, and fixes it before global
       placement; the floorplan check finds each gate there.
     - floorplan check on the placed and routed designs of runs 10 and 11
       (17 of 17), planted fault ``moved_ram_gate`` caught; sign-off's
       transition and slack checks pass
   * - P2
     - Release 1.1: the gate's delay moves the SRAM pin late, breaks hold at
       the SRAM inputs and fills the write buses with hold buffers.
     - serious
     - The gate is an ICGx4, chosen for its one load of 25 fF; the tree
       reaches each gate early by its delay, and the layout keeps the tree
       builder off the gated nets, so each SRAM pin keeps its place against
       the registers. Each ``ce`` path is timed against the gate's enable
       check with the real gate delay.
     - SRAM clock report of run 10 against run 8 at SS and FF (block
       specification, section 14.6.1), hold at FF in both modes in sign-off,
       hold buffers on SRAM inputs counted against run 6 (run 10 record)
   * - P3
     - Release 1.1: ``fzm_sram_256x128``, ``fzm_h_buffer`` and
       ``fzm_g_buffer`` have no ``scan_en`` port, and the documents count 96
       clock gates and test enables.
     - minor
     - The three modules take ``scan_en``; the specification, interface
       description and integration notes count the gates of release 1.1
       (108, of them ten at the SRAMs).
     - scan shift simulation through all 16 chains and sign-off's structure
       check on runs 10 and 11
   * - S1
     - Release 1.2: the shift constraints bound both crossings at 1.0 ns,
       and the grade's limit on the longest ``set_max_delay`` is 0.909 ns in
       every mode, so the grade's constraint check fails in ``shift``.
     - serious
     - Both modes take the core period from ``CORE_PERIOD``, which each
       sign-off configuration sets in its mode tables (1000 and 909), and
       the crossing bounds of ``func`` and ``shift`` follow it.
     - sign-off of both configurations in both modes, runs 12 and 13
       (constraint and exception checks)
   * - S2
     - Release 1.2: both configurations would read one design description
       with ``clk`` at 1.0 ns, so the grade's power and drop would be those
       of the workload at 1.0 GHz.
     - serious
     - The grade configuration reads its own design description with
       ``clk`` at 0.909 ns, so its bench, workload, power and drop run at
       1.1 GHz.
     - power check of the grade configuration, runs 12 and 13, with its
       workload time 0.9114 of that of the base grade and its core clock
       part 0.909 of it (run 12 record, section 4)
   * - S3
     - Release 1.2: the apply front end (A1 to A3) and the G buffer's ``ce``
       check keep 6 to 19 ps at 0.909 ns and have no lever.
     - serious
     - These four are budgeted as stages that need time, with an aim of
       30 ps or more at 0.909 ns after routing, and reported after each
       lever of the closure.
     - stage slack report and SRAM clock gate report of run 12, lever tables
       in the run 12 record (section 3)
   * - S4
     - Release 1.2: the RTL move named for E2 does not touch E2's worst path,
       the decode of ``issue_control`` into the B select.
     - serious
     - The RTL move, if one is needed, holds the decoded select and negate
       fields in the control table. The layout levers closed E2 with
       69.8 ps on the placed design and more after routing, so the RTL was
       not changed.
     - stage slack report of run 12 (E2)
   * - S5
     - Release 1.2: the placement windows keep their bound of 850 ps, so
       placement repair leaves A2 to A4 near 790 ps, over a 0.909 ns window.
     - minor
     - The bound follows the period (period less 150 ps).
     - placed stage check of runs 12 and 13
   * - S6
     - Release 1.2: the input ports' slack at 0.909 ns was not budgeted
       (``h_valid`` about +31 ps, ``h_data`` +44 ps).
     - minor
     - The port paths are in the budget of the speed grade and reported in
       the run record.
     - sign-off of the grade configuration, runs 12 and 13, and the port
       path table of the run 12 record (section 4)
   * - S7
     - Release 1.2: the configuration's arrival after a core reset is stated
       in core cycles, but the handshake runs on ``pclk``.
     - minor
     - Cycle figures that follow from ``pclk`` are given for each grade
       (block specification, section 13.5).
     - the locked bench at 0.909 ns in the grade configuration (run
       ``core_reset``), runs 12 and 13
   * - F1
     - Release 1.3: the stage check reads its table from section 11 of the
       block specification, sign-off writes the stage slack report, and the
       committed views are compared with a rebuild of the base database. If
       the table names the lanes' clip registers, the check finds nothing on
       the rebuilt database of release 1.2 and fails there. If it does not,
       the stage that changed is never timed on the ECO. One report and one
       set of views can match only one of the two databases.
     - serious
     - The ECO has its own stage table (Register stages of release 1.3), its
       own stage slack report and its own views with their own rebuild
       check. Every file that a check of release 1.2 reads or writes stays
       as it is.
     - sign-off of all four configurations in one ``make signoff``, with the
       ECO's own stage table, stage slack report and views (runs 14 and 15)
   * - F2
     - Release 1.3: the update of the routed database places, repairs and
       globally routes the new cells but builds no tree. New scan enables
       would hang on the ``scan_en`` port net (about 65 loads, where the
       routed floorplan check allows one buffer). A lane clip register on
       the root of ``clk`` (15 to 70 ps against 245 ps at the capture of E5)
       would take E5 from +102.4 ps to about -80 to -150 ps at 0.909 ns, and
       a root-clocked register into the status message needs about 150 ps of
       hold delay at FF.
     - serious
     - After the update the ECO script connects every new clock pin to a
       leaf net of its clock group and every new scan or test enable to a
       leaf of the ``scan_en`` tree. Before detailed routing it checks the
       skew of the new sinks and the loads of the port net.
     - the ECO stage's check of the new sinks' skew and of the ``scan_en``
       port net's loads before detailed routing, each seen to fail on a bad
       input, the clock insertion report and the routed floorplan check on
       the ECO database (run 14 record, section 3)
   * - F3
     - Release 1.3: the phase-to-context map moves at the end of slot 67,
       while eight operations issued in phase 0 are written after it
       (u2.0.1, u2.0.3 and u2.1.1 at cycle 68, u2.1.2 and u2.1.3 at 69, v3.2
       at 72, v3.0 and v3.1 at 73). With block X in context A and block Y
       taken into context B at cycle 68, a clip of X's v3.2 alone, mapped
       through the phase, is charged to Y. A read of COUNT_FILTER_SAT after
       X's written event then shows 0 where the model shows 1.
     - serious
     - Each lane flag is tagged with the context of its result, which the
       lane already carries to its write (block specification, section 9.6).
     - bench case with a clip only in a late phase-0 operation (v3.2 of
       block X) while the next block takes the other context, against the
       model (run ``latency``, runs 14 and 15)
   * - F4
     - Release 1.3: F_2[3], the last operation of a block, is written at the
       end of cycle 128, and its flag reaches the context at the end of 129,
       when row 2 is loaded for write-back. A flag copied at that load is one
       cycle early and misses a clip of F_2[3] alone, stalled or not.
     - serious
     - The written event takes the context's flag at the last row's write
       handshake, together with the lanes' flags of that cycle for the same
       context.
     - bench case whose only clipped value is F_2[3], with and without a
       stall of the G buffer, against the model (run ``latency``, runs 14
       and 15)
   * - F5
     - Release 1.3: the ECO's synthesis can follow the base synthesis only
       through a file of choices that the base run writes, and the synthesis
       script of release 1.2 writes none. The changed modules, the lanes'
       multipliers among them, would be built anew, thousands of cells would
       change against the 150 to 300 expected, and the equivalence checks
       would compare differently built multipliers.
     - serious
     - The ECO's synthesis script repeats the base synthesis with the
       choices written, checks that its netlist equals the base netlist, and
       only then synthesizes the patched copy from those choices.
     - the ECO synthesis script's check that the repeated base synthesis
       equals the base netlist, and the cell figures of the frozen check in
       the ECO's sign-off
   * - F6
     - Release 1.3: the frozen design must stay as it is, but the lock holds
       the model and testbench of release 1.2 and not its RTL.
     - minor
     - The RTL of release 1.2 is added to the lock.
     - the lock check
   * - F7
     - Release 1.3: the sign-off design description already lists twelve
       bench runs, the most that sign-off takes, and 65,535 clipped
       estimates take about 4.5 million cycles, so no bench run can bring
       COUNT_FILTER_SAT to 0xFFFF.
     - minor
     - The new cases join existing runs, and the saturation at 0xFFFF is
       shown where the counter logic can be driven there in a short run.
     - new cases inside the existing twelve bench runs, and a short separate
       run that drives the counter to 0xFFFF
   * - F8
     - Release 1.3: the divisor and gain operations saturate Q to 16 bits but
       store only I, so a Q clip there changes nothing stored and must not
       count.
     - minor
     - Only the I part of those operations counts (block specification,
       section 9.1).
     - the bench against the model on the workload and on the channel set
       of the accuracy test, runs 14 and 15; a clip of the Q part alone was
       found in no channel searched, so that case is not exercised (run 14
       record, section 5)
   * - Q1
     - Release 1.4: several stage scripts of release 1.2 hold the base's
       geometry (the apply front end at the heads of the G channels, the
       tree from a north-edge ``clk`` pin). Sharing those stages with the
       derivative through settings moves values out of files that the ECO
       rule freezes, and only the routed DEF comparison of ``make signoff``,
       outside CI, would see a moved base cell. The ECO of release 1.3 would
       then run on another base database against its own cells-moved and
       nets-rerouted targets.
     - serious
     - Every file that the base or the ECO reads stays as release 1.3 has
       it. The derivative has stage scripts of its own, which source the
       base's unchanged scripts where a stage holds no geometry. A CI step
       holds every build input of release 1.3 and the base's placed database
       to checksums taken from that release's commit and its build.
     - CI step ``frozen``, seen to fail on a changed frozen file (run 16
       record), and the routed DEF comparison of the release run (run 17)
   * - Q2
     - Release 1.4: with the H row flush along the south edge and the H port
       above it, every south pin would lie at least 86 um from the H port,
       against the rule that every port is registered at the macro edge. At
       0.909 ns the H inputs have 479 ps inside the block, and 86 um of wire
       with a repeater costs 30 to 40 ps at SS. The finding quoted +31 ps
       for ``h_valid`` in release 1.2; the port path report of run 12 gives
       +124.1 ps.
     - serious
     - The south and north pins stand in the logic strips beside the SRAM
       rows, with the port registers and skid buffers at the edge there, and
       the H write from the strip to the H channels is budgeted as stage H1
       (block specification, section 16.6).
     - the port paths report (``h_valid`` +106.2 ps) and the port budgets
       of sign-off at 0.909 ns on the derivative, and the stage report with
       H1 (+206.5 ps), runs 16 and 17
   * - Q3
     - Release 1.4: the plan said that the derivative costs no more die than
       the base, but the portrait at 56% takes about 40,250 um2 against
       39,893 um2, about 0.7% more, within the limit of 40,450 um2.
     - minor
     - The plan and the specification say that the derivative keeps within
       the base's limit (block specification, section 16.1).
     - the die area goal in both derivative configurations, runs 16 and 17
   * - Q4
     - Release 1.4: a pin file taken from a placer run and frozen is not laid
       out from the data flow and goes stale when the first synthesis moves
       the outline.
     - minor
     - The derivative's pin script lays each bus out in bit order along its
       strip, finding the ports by query and deriving the positions from the
       outline.
     - the derivative's floorplan check (pin sides, layers and bit order),
       in CI and on the routed database
   * - Q5
     - Release 1.4: the derivative is synthesized afresh, so its cells and
       its SS and FF timing models differ from release 1.3's under the same
       module name and ID, and views of the same name could be mixed.
     - minor
     - The top module keeps its name, since ports and function are those of
       release 1.3, and the derivative's views stand in a folder of their
       own with library and file names that carry the derivative's name.
     - ``[[rebuilt]]`` of the derivative's views in both derivative
       configurations, and the integration notes, section 10
   * - M1
     - Release 1.5: the ten SRAM clock gates stand in the channels at the
       SRAM clock pins, 60 to 85 um from the band and the strips. With no
       island in a channel, a 15 um rule over every cell fails in every
       run.
     - serious
     - The rule covers the cells of the logic regions, and the block
       specification (section 17.3) names the channel cells as outside it.
     - the spare check on part A's routed database (run 18) and on the ECO
       database (run 19)
   * - M2
     - Release 1.5: a bound on the nets routed again, taken from the
       gate-level plan, cannot hold when the router also moves neighbouring
       nets and clock trunks. The figure then exceeds the goal in both ECO
       configurations, and a moved trunk shifts hold at FF.
     - serious
     - The ECO stage routes only the changed nets, with every other net held
       as special wiring in a scratch session read from the DEF, and splices
       the new wiring into the patched DEF. The goal is the plan's count
       (block specification, section 18).
     - ``nets_rerouted`` and the ``[frozen]`` items of both ECO
       configurations (run 19)
   * - M3
     - Release 1.5: part B's plan names part A's spares and nets, many of
       them repair nets with generated names, while CI holds only release
       1.3's files. A later change of one portrait setting moves or renames
       them, the ECO script then cuts nothing or the wrong pins, and the mask
       report, comparing two rebuilt GDS files, hides a base-layer change
       against part A as signed off.
     - serious
     - Once part A is signed off, its build inputs and placed database join
       CI's frozen check, with checksums of its routed DEF and GDS that the
       release run compares.
     - CI step ``portrait_frozen``, seen to fail on a changed portrait file
       (run 18 record), and the routed DEF and GDS comparison of the release
       run (run 20)
   * - M4
     - Release 1.5: with the new busy term, an estimate abandoned after two
       columns leaves the column count at 2, busy reads 1 for good, and
       software that waits for 0 before a core reset never resets.
     - serious
     - The interface specification (section 7) bounds software's wait at
       50 us and says that the core reset then discards the columns.
     - the patched bench's case of an estimate abandoned after two columns
   * - M5
     - Release 1.5: 45 islands on a 21 um grid leave the cells at the edges
       of the strips 17 um from an island.
     - moderate
     - The grid is derived from coverage, with a pitch of at most 21 um and
       outer islands at most 10.5 um from their region's edge: 62 islands
       (block specification, section 17.2).
     - the spare check's worst distance on part A (run 18)
   * - M6
     - Release 1.5: a spare DFFHQNx1 that a change uses is a flip-flop
       outside every chain, against full scan, and a new sink that the
       frozen clock tree fails.
     - moderate
     - The spare flip-flop is SDFHx1 with clock, D, SI and SE tied; a change
       that uses it stitches it into a chain and joins it to the tree in
       metal, and lists it under the frozen table's exceptions (block
       specification, section 17.5).
     - the spare check (mix) on part A (run 18)
   * - M7
     - Release 1.5: the new term ends when the fourth column is accepted,
       and the column then passes the skid buffer and may wait behind an
       engine read before the H buffer write. If the existing terms take
       the estimate over later, the snapshot can read 0 in between, and a
       core reset then loses a complete estimate.
     - moderate
     - The bench asserts that busy, as the snapshot samples it, never reads
       0 between an estimate's first column and the write of its last
       filter row.
     - that assertion in every run of the patched bench
   * - M8
     - Release 1.5: the spare check runs on every database, and on the ECO
       database the spares that part B uses are off their tie nets by
       design, so it fails there.
     - moderate
     - On the ECO database the check reads the used spares from the ECO's
       plan and holds the other spares to the same rules.
     - the spare check on both databases (runs 18 and 19)
