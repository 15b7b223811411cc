.. ============================================================================
.. power-idle-1.rst
.. Clock gating of the top for idle power
.. ============================================================================

=============================
Run power-idle-1: idle power
=============================

1 Cause
=======

On the first routed databases the idle run drew 21.8 mW of standard-cell
power against 129.7 mW at full load (16.8%, limit 15%). Most of it came
from the top, whose registers were clocked every cycle with their enables
built as multiplexers. Synthesis of the top had inferred a single clock gate
for 8 bits.

The partitions' untimed pins and the late ``m_axis_tready`` explained only a
few of these enables. Every core reset net of the top passes the test-mode
bypass of its synchronizer, so ``test_mode`` (held by its case value, and so
untimed) and ``core_rst_n`` (bounded only by ``set_max_delay``) reach the
clear pins of every functional register. Synthesis infers no clock gate for
an enable that is read from registers behind such a reset, which left the
scheduler, the merge and the BIST controller without gates. A trial run
with the bypass taken out of the reset nets gated about 2,000 bits.

Two structures could not be gated whatever the timing. The merge wrote its
3-bit FIFO tags one entry at a time into 512 separate sets, and the output
buffers' read-capture flops (and those of the partitions' SRAMs) loaded on
every cycle.

2 Fix
=====

The changes are listed below, each in its own commit.

.. table:: Changes

   ========================== ===================================================
   File                       Change
   ========================== ===================================================
   synthesis script           at the top, ``core_rst_n`` and ``test_mode`` are
                              timed as core inputs at the clock edge for
                              synthesis alone, in place of the one-period bound
   ``rtl/eq_merge.v``         tags written eight entries to a 24-bit row, with
                              the unfinished row in a 21-bit shift register
                              that the read port also reads
   ``rtl/eq_sram.v``          read-capture flops load only in the cycle after a
                              functional or BIST read, by an enable from a flop
   ========================== ===================================================

The input delay of 0 ns at the core clock leaves the reset ports about one
period, as the bound did, and the sign-off constraints are unchanged. The APB
reset was left alone, so the APB registers keep their multiplexers.

A row of tags is complete only after the previous lap's row in its place has
been read out, because the credits hold the FIFO to 512 entries. In the
synthesized netlists all 128 ``A_DOUT`` bits of the output buffers and all
144 of each partition drive the D pin of one capture flop and nothing else.
Every capture flop sits behind an inferred clock gate.

3 Results
=========

Power was measured on the synthesized netlists of both levels without wires,
by the power script with the testbench's ``workload``, ``one_channel`` and
``idle`` runs. The script's method propagates the clocks, and without a tree
every register then sees the slew of one unbuffered clock net, which inflates
sequential power about eightfold. The same activity was therefore also read
with ideal clocks, which leaves out the clock tree. The figures are given
below, in mW of standard cells.

.. table:: Power of the synthesized netlists, before and after

   ============================== ========== ========== ========== ==========
   Figure                         Before     After      Before     After
                                  (script)   (script)   (ideal)    (ideal)
   ============================== ========== ========== ========== ==========
   full load                      330.96     230.71     84.09      75.10
   idle                           103.67     14.26      12.17      3.77
   idle / full load               31.3%      6.2%       14.5%      5.0%
   one channel / full load, block 45.2%      27.5%      31.3%      25.7%
   ============================== ========== ========== ========== ==========

The script's own lines for the netlists after the change read:

::

   idle cells / full-load cells:          6.2%  (limit 15%)
   one-channel block / full-load block:   27.5%  (limit 40%)
     wires left out, so these figures sign nothing off

Synthesis of the top now gives 11,068 cells against 18,558, because the
enable multiplexers are gone, and the partition has 184 clock gates in place
of 167.

4 Checks
========

The checks below were run on the final RTL of this change.

.. table:: Checks

   ============================================================ ==========================
   Check                                                        Result
   ============================================================ ==========================
   sign-off, design and bench of ``urial_eq`` (eleven runs)     PASS, 14 and 15 items
   sign-off, design and bench of ``eq_channel``                 PASS, 14 and 14 items
   synthesis and equivalence of both levels                     both equivalent
   early sign-off of the new top netlist                        PASS (lock, constrained,
                                                                exceptions, sdc)
   gate-level ``workload``, ``one_channel`` and ``idle`` runs   BENCH PASS on each
   ============================================================ ==========================

5 Open items
============

* No routed figure exists yet. The layout flows must be rerun on this RTL,
  and ``make check-power`` on the routed netlists with parasitics decides the
  ratio. The script's method on unrouted netlists and the ideal-clock reading
  bracket it, and neither signs anything off.
* The timing of the new gate enables was judged only by the synthesis
  estimate, which meets the clock with 0.02 ns to spare. The flat timing
  script on unrouted netlists reads the unbuffered clock nets and gives no
  usable figure.
* The new tag store was checked by the testbench and the gate-level runs, and
  each netlist against its own RTL. No formal comparison with the previous
  RTL was made.
* The scheduler's channel registers (336 bits) and the merge's first sample
  stage (64 bits) stay ungated, because their enables come from the
  partitions' pins, which the black box leaves untimed. The register block's
  core-side registers stay ungated too.
* The specification still sizes the top at about 18,600 cells.
