.. ============================================================================
.. bench-31.rst
.. Mutants, coverage and targeted tests of the retimed RTL
.. ============================================================================

=====================================================================
Run bench-31: mutants, coverage and targeted tests of the retimed RTL
=====================================================================

1 Result
========

The retimed RTL of release 3.0 is the tree after the five RTL commits that
follow 1822ed1: the registered merge grant, the cut load of
``m_axis_tready``, ``s_axis_tready`` from a flop, the read response enabled
by ``cfg_ack`` alone, and the synchronous fall of the stream handshakes at
BIST entry (design review R28). The sign-off command's function checks were
run on it at both levels. Coverage and mutants are at least those of
release 2.0 at each level, and the surviving mutants are the ones that
survived on the release 2.0 RTL, so no mutant called for a new test. The
fault bench passed all ten of its runs on the tree, and ``make
compare-ports`` passed all 12 runs with no edge differing.

A bench of its own, ``tests/retime_tb.sv``, adds the targeted tests of
design review R30 (an access in CORE_CFG, an APB reset in it and an abort)
and of the R28 change in zero delay. ``make retime-tests`` runs it on the
release 2.0 RTL and on the tree. Every run passed on both, with equal
results, and each check was seen to fail on a broken copy of the RTL.

2 Commands
==========

The runs were made in the ``verif`` worktree at four threads, one after
the other. The release 2.0 draw was taken again on an export of commit
aebabdd (the 2.0 RTL with ID 0x4551_0300, that of run ``bench-30``),
without the lock check, which needs the project's own folder.

::

   signoff run signoff/urial_eq.toml --only lock,design,bench,coverage,mutants --out build/so-func-top -j 4
   signoff run signoff/eq_channel.toml --only lock,design,bench,coverage,mutants --out build/so-func-chan -j 4
   signoff run signoff/urial_eq.toml --only design,bench,coverage,mutants -j 4 (export of aebabdd)
   make compare-ports
   make retime-tests

Both levels ended SIGNOFF PARTIAL with every check run passing.

::

   urial_eq    PASS  bench        16 of 16 items passed, 72 s
               PASS  coverage     3 of 3 items passed, 73 s
                     note: lines: 99.6% by the design's own bench alone, which is what binds at a release
                     note: branches: 99.6% by the design's own bench alone, which is what binds at a release
               PASS  mutants      2 of 2 items passed, 369 s
                     note: all: 93.3% by the design's own bench alone, which is what binds at a release
                     note: survivor 6 (all): rtl/eq_mbist.v:119: u_mbist.bist_mode inverted in 'if (leaving) begin'
                     note: control: 95.0% by the design's own bench alone, which is what binds at a release
   eq_channel  PASS  bench        15 of 15 items passed, 75 s
               PASS  coverage     3 of 3 items passed, 76 s
               PASS  mutants      2 of 2 items passed, 128 s
                     note: survivor 27 (all): rtl/eq_sram.v:188: the value after 'bist_fail <= 1'b1;' stuck at 0
                     note: survivor 94 (control): rtl/eq_unpacker.v:122: u_unpacker.staging_done stuck at 0
                     note: survivor 103 (control): rtl/eq_correction.v:84: '~cfg_read_issued' stuck at 1
                     note: survivor 107 (control): rtl/eq_fir.v:65: '~cfg_write' stuck at 1 in 'cfg_start & ~cfg_write'

3 Mutants and coverage
======================

The figures of both releases are listed below. The release 2.0 column
comes from the run on the export of aebabdd and equals the figures of
runs ``bench-30`` and ``bench-20``.

.. table:: Sign-off figures, release 2.0 and the retimed RTL

   ============================================ ============== ==============
   Figure                                       Release 2.0    Release 3.0
                                                (``bench-30``) (``bench-31``)
   ============================================ ============== ==============
   top, lines and branches, testbench alone     99.6, 99.5%    99.6, 99.6%
   top, lines and branches, with the fault      99.79, 99.77%  99.79, 99.78%
   bench (lines and branches covered)           (929 of 931,   (938 of 940,
                                                438 of 439)    447 of 448)
   top, mutants caught, testbench alone         28 of 30       28 of 30
   top, control mutants, testbench alone        19 of 20       19 of 20
   top, mutants and control mutants, with the   29 of 30,      29 of 30,
   fault bench                                  20 of 20       20 of 20
   partition, lines and branches                99.50, 99.39%  99.50, 99.39%
   partition, mutants and control mutants       29 of 30,      29 of 30,
                                                17 of 20       17 of 20
   testbench runs on the RTL, top               2.9 s          2.9 s
   ============================================ ============== ==============

The mutant lists of the top were compared by the change that each mutant
makes, since a draw changes slightly where the text changes. Four of the
tree's 50 mutants lie in code that the retiming changed (the prefetch
count when the output is free, the enable of ``m_axis_tdata``, the next
state of the merge grant, and a credit return in ``credit_next``), and the
testbench catches all four. The four mutants of the 2.0 draw that were not
drawn again had all been caught. Every mutant in both draws has the same
verdict in each. The only survivor in both draws is mutant 6, ``bist_mode``
inverted as BIST is left, which only the SRAMs' BIST enable pins show.
Mutants 11 (clock enable of ``u_chan0`` stuck at 1) and 95
(``mbist_request`` inverted in the flags' logic) are again caught by the
fault bench alone. The partition's RTL did not change, and its draw and
survivors (27, 94, 103 and 107) are those of release 2.0. The uncovered
line and branch are the BIST controller's default state at the top and
the compare's fail flag in the partition, as before.

4 Targeted tests
================

``tests/retime_tb.sv`` instantiates ``urial_eq`` and places its cases by
the register unit's ``core_state``, ``cfg_req``, ``cfg_ack`` and held
channel and by ``u_mbist.func_hold``, which release 2.0 names the same
way. It also checks at every core cycle that ``cfg_req`` is non-zero
exactly in CORE_CFG, that it then equals the held channel's bit, and that
the held channel does not move there. Change 4 relies on these
conditions (design review R30). Every run prints RESULT lines (read data, states, access
times, port values), and ``scripts/retime_tests.py`` requires each run to
end with BENCH PASS on both RTLs and the RESULT lines to be equal. The
release 2.0 RTL is read from commit 1822ed1 with its ID set to
0x4551_0300, as in the port comparison. The four runs took 9 s together.

.. table:: Runs of the retiming bench

   ==================== ========================================================== =================
   Run                  Stimulus and checks                                        Result, both
                                                                                   RTLs
   ==================== ========================================================== =================
   cfg_reset            channel 3 streams on unit coefficients and every output    48 resets in
                        sample is checked; 24 writes and reads of both memories of CORE_CFG, 2,996
                        channels 0 to 2; an APB reset at every cycle of CORE_CFG,  beats out, all
                        for reads and writes of both memories; the abandoned       equal
                        access is done exactly once, the APB registers read 0, the
                        next read is correct within 366.25 ns; CTRL, RANGEn,
                        STATUS, ERROR and DROPSn unchanged and every word written
                        intact
   cfg_abort            ``mbist_en`` raised at 14 steps from CORE_WAKE on; an      3 aborts in
                        access aborted in CORE_WAKE or CORE_CFG ends with PSLVERR  CORE_WAKE, 4 in
                        and leaves COEF_RLO and COEF_RHI as they were, one         CORE_CFG, 7
                        answered later completes with its word; after the exit     completed
                        COEF_ADDR holds, CTRL and ERROR read 0, STATUS shows no
                        busy channel, one run of March SS passes, and words
                        written again read back
   bist_entry           10 entries with both streams active, the sink stopped on a every port seen
                        channel 3 TLAST or random, the source idle once; the four  to fall, none
                        ports read 0 from the edge at which ``func_hold`` rises    high while held
                        (the third after ``mbist_en``) while held, with a beat
                        offered and the sink ready
   bist_entry_test_mode 4 entries with ``test_mode`` high and both streams         11111 held 35 to
                        stalled; the four ports keep their values while held       62 cycles
   ==================== ========================================================== =================

An access waits 5 cycles in CORE_CFG for a read and 3 for a write, in
both memories. The first access after each APB reset took 140 ns, the
time of an ordinary wake read, because the abandoned access ends in the
core before the APB side has left its reset and settled. The wait for an
abandoned access remains covered by the testbench's resets run (220 ns).

Each check was seen to fail on a broken copy of the RTL, given to
``make retime-tests`` as ``RETIME_TREE_RTL`` in a build folder and never
committed. The release 2.0 side passed each time. The target also
failed with ``COMPARE_BASE=0000000`` (the commit is not in the history)
and on a run name that the bench does not know.

.. table:: Bad inputs of the retiming bench

   ====================================== ==================== ==============================================
   Copy                                   Run failed           First error
   ====================================== ==================== ==============================================
   ``eq_apb_regs.v`` capturing            cfg_reset, cfg_abort channel 0 memory 0 word 0: expected
   ``resp_data`` on any ``cfg_ack``,                           c0de00000083b3e2, got 0000000000000000
   without ``cfg_req``
   ``eq_apb_regs.v`` with the held        cfg_reset            cfg_req 0010 in CORE_CFG for channel 0 (the
   channel reset by the APB reset                              access then hung in CORE_CFG)
   ``urial_eq.v`` with ``func_entry`` not bist_entry_test_mode test mode, held cycle 1: stream ports 00000,
   masked by ``test_mode``                                     11111 before the hold
   ``urial_eq.v`` without ``func_hold``   bist_entry           held cycle 2: s_axis_tready 1 m_axis_tvalid 1
   in the functional reset's clear                             m_axis_tlast 0 m_axis_tdest 00
   ====================================== ==================== ==============================================

5 Not checked
=============

The retiming bench reads internal states, which the mutant check's
flattened copy of the design does not keep, so it is not an extra bench
of the sign-off command and its runs count for neither coverage nor
mutants. Its tests are in zero delay, where the synchronous fall of R28
equals release 2.0's asynchronous one. The timing of that fall, by a flat
report and a gate-level run with delays, is left to the layouts of
release 3.0, and no netlist was simulated here. The kit's SRAM models
print hold-check warnings in zero delay in every run on both RTLs, as in
the port comparison, and these were not read.
