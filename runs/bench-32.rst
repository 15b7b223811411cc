.. ============================================================================
.. bench-32.rst
.. Reset release rules in the testbench
.. ============================================================================

==========================================================
Run bench-32: reset release rules in the testbench
==========================================================

1 Result
========

The testbench now releases its resets as the interface datasheet of
release 3.1 states (Sections 2, 2.1 and 11.1). In function mode each reset
is released at a phase that steps through its clock's period. In test mode
both clocks are stopped low for a tester period before and after each
release. With ``+test_mode_period_ns=50`` everything that the bench does with
``test_mode`` high runs on both clocks at the 50 ns tester period. The check
of the stream handshakes at a core reset starts 10 ns after the fall of
``core_rst_n`` and watches every bounded port at each change until the
release. Without the plusarg the functional periods stay in test mode, so
the runs of the sign-off command keep their length.

All 12 runs pass on the RTL in the simulator and in Verilator, with and
without the plusarg, and on the 3.0 final netlists without delays. Coverage
and mutants equal those of release 3.0 at both levels, with the same
survivors, so no new test was needed. The port comparison with release 2.0
passes all 12 runs. A trial of the ``bist`` and ``resets`` runs with the
slow-corner delays of the 3.0 finals shows the new phases at work, and
``make gatesim-bist-entry`` now fails on the ``bist`` run (Section 6).

2 Changes
=========

The stimulus and the check were changed as listed below.

.. table:: Changes to the testbench

   ======================== ===================================================
   Item                     Change
   ======================== ===================================================
   function-mode release    release n of a domain in a run is placed at an odd
                            64th of the period after a falling edge, by the
                            golden-ratio step n from a start set by the test's
                            place in the run list and the seed; never on an
                            edge, and each run's single release takes its own
                            phase
   test-mode release        both clocks end their high phase and rest low,
                            50 ns before and after the release
   tester clock             ``+test_mode_period_ns=50`` switches both clocks
                            to 50 ns while ``test_mode`` is high, with both
                            clocks stopped for 50 ns on each side of the change
   reset check              no sample within 10 ns of a ``core_rst_n`` fall;
                            from then until the pin rises ``s_axis_tready``,
                            ``m_axis_tvalid``, ``m_axis_tlast`` and
                            ``m_axis_tdest`` must be 0 at every change; the
                            sampled check of ``s_axis_tready`` and
                            ``m_axis_tvalid`` goes on until the synchronized
                            release
   ======================== ===================================================

The bench waits for the synchronized release by counting two rising edges
after the pin, so a release after the rising edge holds the sampled check
one cycle longer. The APB side waits the same way before its first access
after an APB reset. A handshake inside the 10 ns is not taken as a
transfer, since the datasheet counts it with the traffic that the reset
discards.

3 Commands
==========

Every command ran in the ``bench`` worktree at four threads or four
processes, one after the other. The RTL runs and the netlist runs used the
simulator with one thread a run, four runs at once, and the netlist runs
read the 3.0 final netlists from the signed-off build.

::

   signoff run signoff/urial_eq.toml --only design,bench --out build/signoff_bench_top -j 4
   signoff run signoff/urial_eq.toml --only lock,design,bench,coverage,mutants --out build/signoff_fn_top -j 4
   signoff run signoff/eq_channel.toml --only lock,design,bench,coverage,mutants --out build/signoff_fn_chan -j 4
   make compare-ports THREADS=4 COMPARE_OUT=build/compare
   make gatesim-bist-entry ENTRY_SPEF_RULES= ENTRY_TOP_NETLIST=(3.0 final) ENTRY_CHANNEL_NETLIST=(3.0 final)
       ENTRY_TOP_SLOW_SPEF=(3.0 final) ENTRY_CHANNEL_SLOW_SPEF=(3.0 final) CHECK_BUILD=build/check30 THREADS=4

Both sign-off runs ended SIGNOFF PARTIAL with every check run passing. The
lock check had no lock to compare with outside the project's own folder.

4 Runs
======

The 12 runs on each side are listed below with the phase of each
function-mode release in 64ths of the period after a falling edge. Cycles
are those of the simulator. Verilator passed the same runs in 33 s.

.. table:: Runs of the testbench, release 3.0 RTL and final netlists

   ============== ======== ========= ======== =============== ==============
   Run            Cycles   RTL, both Netlist  core_rst_n      apb_rst_n
                           tools     (no      phases          phases
                                     delay)
   ============== ======== ========= ======== =============== ==============
   workload       15,295   PASS      PASS     27              59
   one_channel    9,279    PASS      PASS     3               35
   idle           8,723    PASS      PASS     41              9
   latency        7,132    PASS      PASS     17              49
   backpressure   10,943   PASS      PASS     57              25
   registers      97,687   PASS      PASS     33              1
   resets         32,750   PASS      PASS     7, 47           51 releases,
                                                              31 phases
   bist           17,311   PASS      PASS     47, 23          15
   whole_segments 11,923   PASS      PASS     23              55
   vectors        5,455    PASS      PASS     63              31
   random         13,155   PASS      PASS     39              7
   range          20,761   PASS      PASS     13              45
   ============== ======== ========= ======== =============== ==============

With ``+test_mode_period_ns=50`` the ``resets`` run took 29,235 cycles and
377.6 us, and passed on the RTL in both tools and on the netlists. The
other runs do not raise ``test_mode`` and are unchanged by it. The figures
of the runs are those of release 3.0 (640.0 MS/s, latency 35 cycles,
longest access 160.0 ns and 220.0 ns after an APB reset).

A monitor outside the project watched the clocks and resets of every run.
No function-mode release came within 0.098 ns of a rising edge. The
clocks' high and low phases never fell below 3.125 ns and 10 ns, and in
test mode at the tester period below 25 ns. Each of the six test-mode
releases of the ``resets`` run had both clocks low for at least 50 ns
before and 53.125 ns after it (75 ns at the tester period), and each
change of ``test_mode`` came with both clocks stopped when the plusarg was
given.

5 Coverage and mutants
======================

The figures of release 3.0 (run ``bench-31``) and of this bench are listed
below.

.. table:: Sign-off figures before and after

   ============================================ ============== ==============
   Figure                                       3.0            This bench
                                                (``bench-31``)
   ============================================ ============== ==============
   top, lines and branches, testbench alone     99.6, 99.6%    99.6, 99.6%
   top, lines and branches, with the fault      99.79, 99.78%  99.79, 99.78%
   bench
   top, mutants and control mutants, testbench  28 of 30,      28 of 30,
   alone                                        19 of 20       19 of 20
   top, mutants and control mutants, with the   29 of 30,      29 of 30,
   fault bench                                  20 of 20       20 of 20
   partition, lines and branches                99.50, 99.39%  99.50, 99.39%
   partition, mutants and control mutants       29 of 30,      29 of 30,
                                                17 of 20       17 of 20
   ============================================ ============== ==============

The survivors are those of release 3.0: mutant 6 at the top
(``bist_mode`` inverted as BIST is left) and mutants 27, 94, 103 and 107
in the partition. The fault bench passed its 10 runs with no mutant on.
The uncovered lines are the BIST controller's default state and the
compare's fail flag, as before.

6 Bad inputs
============

Two copies of the RTL delayed only the fall of ``core_rst_n`` inside
``urial_eq``, by 8 ns and by 12 ns. The copies stayed in the build folder.

.. table:: The reset check on late resets, resets run

   =========== ============== ==================================================
   Fall        Testbench      Result
   =========== ============== ==================================================
   8 ns late   this bench     BENCH PASS
   8 ns late   3.0 bench      BENCH FAIL, 9 errors, first ``m_axis_tvalid high
                              while the core is held`` 1.563 ns after the fall
   12 ns late  this bench     BENCH FAIL, 6 errors, first ``stream ports not at
                              their reset values 10.000 ns after the core
                              reset's fall: ... m_axis_tvalid 1 ...``
   =========== ============== ==================================================

The ``bist`` run failed on the 12 ns copy too, at its last core reset.

7 Trial with delays
===================

``make gatesim-bist-entry`` ran the ``bist`` and ``resets`` runs on the 3.0
final netlists with the slow-corner SDF that it writes, without the
plusarg. Both benches passed on the netlist, where the 3.0 bench failed
its reset check in both (run ``bistentry-2``). The cell models reported no
recovery or removal violation in either run, against 19 recovery
violations at the test-mode releases of the 3.0 bench. The ``resets`` run
gave 64 setup violations, 44 of them just after the core reset in test
mode at 6.25 ns, and 18 at APB-side flops at three APB reset assertions.

The ``bist`` run failed the script's cycle comparison at cycle 17,252.
Its last core reset is released 23/64 of a period after a falling edge,
0.879 ns ahead of the rising edge. In the netlist the first stage of
``u_core_reset_sync`` took the release one edge later than the RTL, with
no violation, so ``s_axis_tready`` rose one cycle later::

   cycle 17252 at 107828.125 ns (other): RTL s_axis_tready 1, ...; netlist s_axis_tready 0, ...

This is the asynchronous release that the datasheet allows (Section 2).
The script compares cycle by cycle up to the cycle in which the bench's
inputs part, and a reset release taken at another edge parts the ports
before the inputs. The comparison of the delayed set must take that edge
as a divergence, recorded with the reset synchronizer.

The same two runs were repeated by hand with ``+test_mode_period_ns=50``.
The ``bist`` run passed with 26 violations, as without it. The ``resets``
run stopped after 12 errors from 110.5 us on, each an APB register access
that ended 50 ns late (``access to 040 ended after 50.0 ns, bound 0.0
ns``). The wrapper ``tests/aligned_clocks.sv`` delays each clock pin by a
fixed time set for its functional period, so at 50 ns the netlist's edges
no longer meet the bench's. The core reset in test mode at 108.5 us gave
no violation there, against the 44 at 6.25 ns.

8 Not checked and weaknesses
============================

* The ``resets`` run raises and lowers ``test_mode`` with both resets high,
  and after test mode it goes on without a normal reset release. Section
  11.1 asks for both resets low while ``test_mode`` changes. This bench
  was not changed there.
* Without the plusarg the bench still runs test mode at the functional
  periods, and so do the sign-off command's runs.
* The APB monitor samples ``apb_pready`` a quarter period after a falling
  edge, and an APB reset can fall just before that sample. The datasheet
  gives no bound for ``apb_pready`` at an APB reset (Section 2.2).
* Only the slow corner was tried with delays, on the ``bist`` and
  ``resets`` runs, with the 3.0 wrapper and script. The fast corner was not
  simulated.
