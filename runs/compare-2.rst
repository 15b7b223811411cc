.. ============================================================================
.. compare-2.rst
.. Port comparisons of the five retimed RTL landings
.. ============================================================================

===========================================================
Runs compare-2 to compare-6: the retimed RTL at the pins
===========================================================

Every landing that changes the RTL of release 3.0 must leave the block
cycle-exact with release 2.0 at every port. Each of the five landings of
the second part therefore ran ``make compare-ports`` on its own RTL before
it was committed, with an output folder of its own, and each commit
message names its run. The target is the one described in run
``compare-1``. It simulates the 12 runs of the design's bench list on the
2.0 RTL of commit 1822ed1, with its ID constant set to ``32'h4551_0300``,
and on the tree's RTL, and compares all 31 ports (286 bits) at each rising
edge of ``core_clk`` and ``apb_clk``. The script, the port monitor, the
design's file list and ``tb/urial_eq_tb.sv`` are unchanged since that run.

The first four landings are the retiming changes of the specification,
Section 15.4, in the order of the plan. The fifth makes the stream
handshakes fall synchronously at BIST entry, the fix of design review
R28. The changes are listed below.

.. table:: Landings compared

   ======= ========== =================================================================
   Commit  Units      Change
   ======= ========== =================================================================
   f27617b merge      change 1: the one-hot grant, its found flag and index are
                      registered from the round-robin choice over the next state of
                      ``beat_valid`` and ``last_grant`` (+7 flops)
   d92681e merge      change 2: the next output beat and both outcomes of the prefetch
                      queue come from flops, and ``m_axis_tready`` only selects between
                      them (21 endpoints instead of 124)
   03ce4b9 scheduler  change 3: ``s_axis_tready`` leaves the ``input_ready`` flop, which
                      takes the ready term of the input register's next state and
                      replaces ``active``
   9d40790 registers  change 4: the source of ``resp_data`` is chosen by the ``cfg_req``
                      flops, so ``cfg_ack`` only enables the capture
   6c19157 top, BIST, R28: ``hold_entry & ~test_mode`` clears ``input_ready``,
           scheduler, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdest`` through
           merge      their D inputs on the edge at which ``func_hold`` rises. The
                      asynchronous clear through ``func_reset_n`` stays for resets, and
                      ``m_axis_tdata`` keeps its enable
   ======= ========== =================================================================

Commands
========

Each run was made in the main worktree on 2026-12-21 with the landing's
RTL in ``rtl/``, the simulator at four threads and its runs one after the
other.

::

   make compare-ports COMPARE_OUT=build/compare-2
   make compare-ports COMPARE_OUT=build/compare-3
   make compare-ports COMPARE_OUT=build/compare-4
   make compare-ports COMPARE_OUT=build/compare-5
   make compare-ports COMPARE_OUT=build/compare-6

Every run's base side was 1822ed1b09cb5752ec2a7a34a56ba924e3383ad8 with the
ID substitution in ``rtl/eq_apb_regs.v``, as its ``base/commit.txt``
records.

Results
=======

All five comparisons passed, each on all 12 runs, and both testbench runs
of every comparison ended with ``BENCH PASS``. The results are listed
below.

.. table:: Runs compare-2 to compare-6

   ========= ======= ============================= ======== ============== =========
   Run       Commit  Change                        Result   Edges compared Wall time
                                                            (core, APB)    (s)
   ========= ======= ============================= ======== ============== =========
   compare-2 f27617b change 1, registered merge    PASS, 12 252,955 and    38
                     grant                         of 12    79,050
   compare-3 d92681e change 2, load of             PASS, 12 252,955 and    45
                     ``m_axis_tready``             of 12    79,050
   compare-4 03ce4b9 change 3, ``s_axis_tready``   PASS, 12 252,955 and    37
                     from a flop                   of 12    79,050
   compare-5 9d40790 change 4, read response       PASS, 12 252,955 and    36
                     enabled by ``cfg_ack`` alone  of 12    79,050
   compare-6 6c19157 R28, synchronous fall at      PASS, 12 252,955 and    37
                     BIST entry                    of 12    79,050
   ========= ======= ============================= ======== ============== =========

Every run of every comparison compared the same numbers of edges and of
edges with unknown bits as in run ``compare-1``, run by run, with no
difference. The two traces of each of the 60 runs were also equal byte for
byte, which ``cmp`` confirmed. The summary of compare-6 begins and ends as
follows, and the other four differ from it only in the wall time.

::

   Port comparison of base 1822ed1b09cb5752ec2a7a34a56ba924e3383ad8 and the tree, 31 ports (286 bits) at each edge

   Run              Result  core_clk   apb_clk  Unknown  Differ  Testbench (base, tree)
   workload         PASS       15293      4779     6284       0  BENCH PASS, BENCH PASS
   ...
   bist             PASS       17220      5381     6284       0  BENCH PASS, BENCH PASS
   ...
   range            PASS       20759      6487    24932       0  BENCH PASS, BENCH PASS

   Wall time 37 s

The bist run enters BIST while both streams hand over a beat. The trace
of compare-6, equal on both sides, gives the stream handshakes at the
core edges around the entry below. Each value is the one sampled at the
edge, so the ports fell on the edge at 32,746.875 ns, at which
``func_hold`` rose.

.. table:: Stream handshakes at BIST entry, bist run of compare-6

   ============ ============= ============= ============= =============
   Edge (ns)    s_axis_tvalid s_axis_tready m_axis_tvalid m_axis_tready
   ============ ============= ============= ============= =============
   32,740.625   1             1             1             1
   32,746.875   1             1             1             1
   32,753.125   1             0             0             1
   32,759.375   0             0             0             1
   ============ ============= ============= ============= =============

The resets run enters BIST with ``m_axis_tlast`` high and ``m_axis_tdest``
at 1, and both fall to 0 on the same edge as ``s_axis_tready``.

Bad inputs
==========

No bad input was run for these records. The script is the one that failed
on the six bad inputs of run ``compare-1``, and in run ``retime-1`` it
failed on four wrong copies of the trial of changes 1 to 4, one for each
change. The landed changes are not copies of that trial, and no wrong copy
of the landed RTL or of the R28 change was tried.

What the comparison cannot show
===============================

The comparison is made in RTL with zero delays, where the functional
reset's asynchronous clear falls in the same time step as ``func_hold``
rises. It pulls ``input_ready`` and ``m_axis_tvalid`` low on the entry
edge whether the synchronous clear of 6c19157 is there or not, and
compare-5, whose RTL has no such clear, passes for the same reason. Run
compare-6 therefore shows that the R28 change keeps every port as in
release 2.0. It does not show that the ports now fall within their
budgets (3.135 ns for ``s_axis_tready`` and 2.435 ns for
``m_axis_tvalid``). That needs a flat timing report from the entry
condition to both ports at both corners and a gate-level run with delays
at the slow corner of the bist and resets runs, which samples the ports at
the budget edges against the RTL. Both wait for the layouts at 6.25 ns.

Change 4 alters the next state of ``resp_data`` in states where
``core_state`` is CORE_CFG, ``cfg_req`` is 0 and the selected ``cfg_ack``
is 1. Only the APB domain keeps those states unreachable, and no bench run
reaches them, so compare-5 covers the reachable states alone. The
equivalence run of the second part is to list ``eq_apb_regs`` as resting
on simulation, with a targeted test of an access in CORE_CFG, an APB
reset during it and an abort (design review R30). Neither has been run.

What rests on simulation
========================

That the retimed RTL equals release 2.0 at its pins rests on these 60
bench runs, in RTL, with zero delays, in the team's simulator. It is not a
proof. Ports are compared at rising clock edges only, and an unknown bit
equals an unknown bit, as in run ``compare-1``. The netlists, the fault
testbench and the other benches in ``tests/`` were not run. The summaries
do not name the tree's commit. Each folder was written in the minute
before its commit, and the commit message names the run, which is what
ties each run to its commit.
