..
   ===========================================================================
   stages_release_1_3.rst : register stage table of the release 1.3 ECO
   ===========================================================================

===========================================
Fuzhou-MMSE register stages of release 1.3
===========================================

1. Register stages
==================

Release 1.3 adds the clip flag registers of the three lanes to the filter
engine (block specification, section 9.6). Each lane registers its flag in
the cycle in which it writes a result, from the same sum and shift as the
rounded result, so the flag registers are ends of the round stage E5. The
tables below are those of section 11 of the block specification with these
ends added to E5, and every other stage, register and window is the same.
The stage check of the ECO layout reads this table, and the stage check of
release 1.2 reads that of the block specification.

The windows are given for a core period of 909 ps, the period for which the
layout is built, and run from the launching clock edge to the data pin of
the end register or SRAM, with the SRAM access derated by 10%. The binding
figure is the stage slack after routing: the worst slack of every stage at
SS must be positive, and the loosest stage must be within 250 ps of the
tightest.

1.1 Filter engine
-----------------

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
                                                              ``*g_lane*.a_*``,               
                                                              ``*g_lane*.clipped*``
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

1.2 Apply datapath
------------------

The stages of the apply datapath are given in the next table, in the order
of the schedule of section 10.2 of the block specification.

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

1.3 G write
-----------

The G write stage is given in the next table. It starts at the engine's
write-back registers and at the apply unit's registers that choose between a
read and a write of the G buffer, and ends at the pins of the five G buffer
SRAMs and the enables of their clock gates. The filter latency ends with it.
Its window is that of the row address stage A2. The rows under read are
named by ``hold_block``, which is the port register ``port_block``, and its
paths to the SRAMs belong to stage A2.

=====  ================  ===================================  ================================  ============================================  =========
Stage  Name              From                                 To                                Work                                          Window ps
=====  ================  ===================================  ================================  ============================================  =========
G1     G write           ``u_filter_engine.g_wr_*``,          ``u_g_buffer.g_bank*``            bank and line of the block, compare with the  509 - 709
                         ``u_apply.rd_bank*``,                                                  rows under read, read or write address,
                         ``u_apply.rd_valid*``,                                                 bank enable, SRAM and clock gate setup
                         ``u_apply.hold_valid*``
=====  ================  ===================================  ================================  ============================================  =========
