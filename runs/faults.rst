..
   ===========================================================================
   faults.rst : own checks seen to fail on planted faults
   ===========================================================================

=========================================
Fuzhou-MMSE own checks on planted faults
=========================================

1. Faults
=========

Each own check of the project is seen to fail once on a planted fault and
to pass on the clean design. The faults stand as ``[[fault]]`` entries of the
sign-off configuration, so that the sign-off command plants each of them in
a copy of the project and its build, runs the check there, and runs the same
check on a clean copy. The plant steps and the checks on the damaged files
without a rebuild are make targets of ``tests/faults/faults.mk``. The faults
are listed in the next table.

=====================  ==============================================  ================================  ==================================
Fault                  Planted                                         Check                             Printed on the fault
=====================  ==============================================  ================================  ==================================
slow_stage_placed      cells on the worst path of stage E8 of the      placed stage check                ``stage E8 delay 987.2 ps slack
                       placed database swapped to the weakest RVT                                        -52.8 ps window 750 to 850 FAIL``
                       cell of their family until the slack is below
                       -50 ps
slow_stage_routed      the same on the routed database, timed with     routed stage check                ``stage E8 arrival 1241.3 ps slack
                       its parasitics                                                                    -54.9 ps ... FAIL``, ``stage
                                                                                                         balance: FAIL``
lifted_sram            SRAM ``u_g_buffer.g_bank[2]`` moved 20 um       floorplan and scan target check   ``FAIL SRAMs flush south ...
                       north in the placed database                    (placed)                          off the south edge``, 13 passed,
                                                                                                         3 failed (4 from run 10 on)
moved_ram_gate         clock gate of SRAM ``u_h_buffer.g_bank[2]``     floorplan and scan target check   ``FAIL 10 SRAM clock gates fixed in
                       moved 90 um north in the placed database        (placed)                          the channels ... 89.8 um up from
                                                                                                         the clock pin of ...``, 16 passed,
                                                                                                         1 failed
west_pin               pin of ``eq_valid`` moved from the east edge    floorplan and scan target check   ``FAIL 1 ports off their edge
                       to the west edge in the routed database         (routed)                          eq_valid``
cut_chain              scan enable of ``u_reciprocal.seed_q[0]`` tied  scan shift simulation             ``scan: chain 11 does not shift
                       low in the routed netlist, so that its chain                                      with clk alone``, 1 of 16 chains
                       (11 in run 4, 9 in run 10) loads D in shift                                       FAIL
eq_valid_no_reset      RTL patch that drops the reset of ``eq_valid``  four-state reset simulation,      ``reset_x: eq_valid is x at
                                                                       RTL                               2.000 ns``
pslverr_no_reset       D of the ``pslverr`` flip-flop joined to its    four-state reset simulation,      ``reset_x: pslverr is x``, 801
                       own output in the routed netlist                netlist                           unknown control outputs
short_arc              late rise table of ``eq_valid`` lowered by      Liberty views against flat        ``views: FAIL ss, 2 of 1900 arcs
                       100 ps in the SS view                           timing                            beyond 5.0 ps or 2.0 %``
=====================  ==============================================  ================================  ==================================

The cut chain is planted as a tied scan enable, with the chain's wiring left
whole, so that the structural tracer of the check passes and the failure
comes from the simulation. The RTL reset fault cannot reach the netlist
without a new synthesis and layout, so the netlist check has a fault of its
own.

2. Runs
=======

The lines above were printed when the faults were first tried, on the routed
design of run 4 and its views (``moved_ram_gate`` on the placed design of
run 10), together with the clean outputs (for example
``stages: 16 passed, 0 failed`` and ``views: pass ss, 1900 arcs within 5.0 ps
or 2.0 %``). The sign-off command then ran all eight faults in runs 5, 6 and
8, and nine from run 10 on. In the release run 8 every fault was caught and
every clean copy passed::

   PASS  faults       8 of 8 items passed, 38 s
   pass eq_valid_no_reset: the command exited with 2 and printed 'reset_x: eq_valid is x'
   pass pslverr_no_reset: the command exited with 2 and printed 'reset_x: pslverr is x'
   pass lifted_sram: the command exited with 2 and printed 'off the south edge'
   pass west_pin: the command exited with 2 and printed '1 ports off their edge eq_valid'
   pass slow_stage_routed: the command exited with 2 and printed 'FAIL  u_filter_engine.u_reciprocal.'
   pass slow_stage_placed: the command exited with 2 and printed 'FAIL  u_filter_engine.u_reciprocal.'
   pass short_arc: the command exited with 2 and printed 'views: FAIL ss'
   pass cut_chain: the command exited with 2 and printed 'does not shift with clk alone'

In the release run 11 of release 1.1 all nine faults were caught and every
clean copy passed::

   PASS  faults       9 of 9 items passed, 69 s
   pass eq_valid_no_reset: the command exited with 2 and printed 'reset_x: eq_valid is x'
   pass lifted_sram: the command exited with 2 and printed 'off the south edge'
   pass moved_ram_gate: the command exited with 2 and printed 'um up from the clock pin of'
   pass west_pin: the command exited with 2 and printed '1 ports off their edge eq_valid'
   pass slow_stage_placed: the command exited with 2 and printed 'FAIL  u_filter_engine.u_reciprocal.'
   pass pslverr_no_reset: the command exited with 2 and printed 'reset_x: pslverr is x'
   pass slow_stage_routed: the command exited with 2 and printed 'FAIL  u_filter_engine.u_reciprocal.'
   pass short_arc: the command exited with 2 and printed 'views: FAIL ss'
   pass cut_chain: the command exited with 2 and printed 'does not shift with clk alone'

The lifted SRAM now also fails the new check on the SRAM clock gates, since
its gate stays in the channel 19.9 um below the lifted pin. In run 7 the
faults check failed, because the stage checks failed on the clean copy of
that layout (run 7 record). In the first complete sign-off of the release
1.1 layout, two faults items failed: the clean placed design missed stage
A4's window, and ``cut_chain`` was caught without its message, which the
simulation recipe's 20 lines of log no longer reached (run 10 record). The check that compares the written
constraint views with the source constraints was seen to fail when one input
delay of ``func_ss.sdc`` was raised by 1 ps (``sdc: FAIL func ss, 1 of the
figures differ by more than 0.5 ps``); that fault is not among the sign-off
entries. No fault is planted for the stage figures of the synthesized
netlist, which are reported and not judged.
