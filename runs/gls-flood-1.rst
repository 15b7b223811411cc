.. ============================================================================
.. gls-flood-1.rst
.. Timing check flood of the delayed resets run
.. ============================================================================

==========================================================================
Run gls-flood-1: timing check flood of the delayed resets run
==========================================================================

1 Result
========

The delayed ``resets`` run on the 3.0 finals, with the bench that runs test
mode at the 50 ns tester clock, flooded at both corners from 110,276 ns on.
The cause lay in the delayed set's placement of the APB clock in test mode,
not in the design or in the bench's use of the ports. With the runner corrected, the run passes the
bench at both corners to its end at 382,765 ns. The fast corner has no
violation, and the slow corner keeps the 20 reset assertion rows and the one
design row of the mid-traffic core reset at 35,148 ns, which is a separate
case.

2 Cause
=======

In test mode the bench keeps its APB clock 3.1 ns behind the core clock, and
the runner placed each reference edge 10 ns after its own bench edge, so the
APB reference edge fell 3.1 ns after the core's. The netlist top opens the
``scan_en`` window (0.4 of the tester period) at the core reference edge
only. The scan-enable tree reaches the SCE pin of ``u_regs.hold_write`` in
2.27 ns at the slow corner and 0.85 ns at the fast one, before its clock, so
every APB register whose D and scan input differed took X at every edge. The tester runs both clocks as one, and the
constraints time ``scan_en`` against both clocks with a minimum delay of 0,
so static timing never allows this.

The slow corner's chain is traced from a waveform dump of the run as it
stood, as listed below. The fast corner follows the same chain within 0.7 ns
of each step.

.. table:: First unknowns at the slow corner

   ============ ================================================ ===================================
   Time (ns)    Net                                              Step
   ============ ================================================ ===================================
   108,721.023  ``_00889_`` (GCLK of ``clockgate$_401``)         APB clock gate, SCE X at its edge
   109,921.200  ``scan_en`` port                                 window opens at the core edge
   109,923.065  ``net3361``                                      SCE of ``u_regs.apb_pready``
   109,924.767  ``u_regs.apb_pready``                            captured at the APB edge
   109,989.300  ``apb_psel``                                     bench's read of CTRL, never ends
   110,074.806  ``u_regs.hold_write``                            SCE X 0.83 ns before its edge
   110,121.617  ``u_regs.cfg_wake[0]``
   110,171.538  ``partition_wake[0]``
   110,221.514  ``u_chan0.clock_enable``                         GATE of ``u_clock_gate.u_gate``
   110,270.152  ``u_chan0._00146_``                              partition clock unknown
   110,276.038  ``u_chan0.cfg_command_memory``                   first violation of the flood
   ============ ================================================ ===================================

The first unknown clock is the output of an APB clock gate, at the first APB
edge after ``test_mode`` rose, because its SCE pin comes from the same tree.
It returns to 0 with each falling edge. No root clock and no functional clock
gate enable (GATE) was unknown before the SCE pins, and the partition's root
gate enable follows only at 110,221.514 ns. The same section at the 6.25 ns
periods of the 3.0 bench floods for a plainer reason, because a 20 ns window
after every 6.25 ns edge holds ``scan_en`` unknown throughout.

3 Fix
=====

``scripts/gls.py`` takes the bench's ``APB_CLOCK_LAG`` off the APB pin's
test-mode delay (5.9299 ns instead of 9.0299 ns at the slow corner, 6.4949
ns instead of 9.5949 ns at the fast), so that both reference edges coincide
as the tester's clocks do. The ``scan_en`` window then covers neither
clock's edge and still opens at 0 ns after both. The runner stops with an
error when the bench declares no lag. Only the ``resets`` run raises
``test_mode``, so no other run changes, and the scan benches already pulse
both clocks together.

4 Runs
======

The run was made as follows, with the six view variables on the 3.0
databases and the router's threads for each corner's delays lowered to
two::

   make gls CHECK_BUILD=build/f1 GLS_TESTS=resets GLS_SCAN=0 GLS_JOBS=2 \
       GLS_SPEF_RULES= TOP_FINAL_NETLIST=... CHANNEL_FINAL_NETLIST=... \
       TOP_SLOW_SPEF=... TOP_FAST_SPEF=... CHANNEL_SLOW_SPEF=... CHANNEL_FAST_SPEF=...

The counts before and after the fix are given below. The run before is the
delayed set on 3.0 with the corrected bench, as it stood.

.. table:: Resets run before and after the fix

   ====== ====== ========= ========== ========== =============== =======
   Corner Run    Bench     Ends (ns)  Violations Reset assertion Outside
   ====== ====== ========= ========== ========== =============== =======
   slow   before 12 errors 129,789    83,131     20              83,111
   slow   after  pass      382,765    21         20              1
   fast   before 12 errors 129,789    64,307     0               64,307
   fast   after  pass      382,765    0          0               0
   ====== ====== ========= ========== ========== =============== =======

The report after the fix gives these lines::

   resets slow: FAIL (229 s)
     bench: RTL BENCH PASS, netlist BENCH PASS
     classes: crossing 0, reset assertion 20, contained 0, outside 1; outside as stimulus 0, design 1
     FAULT class: 35147744 urial_eq_tb.dut.u_netlist.u_scheduler.g_channel[0].channel_data[9]$_DFFE_PP_ $setup outside its class (design)
   resets fast: PASS (200 s)

5 Open
======

The slow corner still fails on the design row at 35,148 ns, a setup check at
an unreset data flop after a core reset in mid-traffic, which this run did
not judge. The other eleven runs and the scan runs were not run again.
