.. ============================================================================
.. scan-2.rst
.. Scan chains restated from the 3.0 final netlists
.. ============================================================================

==================================================
Run scan-2: scan chains of the 3.0 final netlists
==================================================

1 Cause
=======

Release 3.0 moves registers at the top (design review R26). The merge
grant is registered (seven flops more), ``input_ready`` replaces
``active``, and both levels were placed and stitched again at 6.25 ns. The
chain lengths, the chain order and the test time of release 2.0 therefore
no longer describe the block, and a 2.0 tester program does not fit a 3.0
part. This run traces the chains of the 3.0 final netlists, shifts and
captures through them, checks the floorplan and its spare groups on the
final DEFs, and restates the figures in the documents.

2 Runs
======

The final netlists and DEFs of both 3.0 layouts and the partition's
abstract LEF were copied into this worktree's build folder, so that later
layout runs could not change them under the checks. The top was laid out
again while the checks ran (final written at 10:28 UTC instead of 10:10),
so every check, bad input and the spare table were run again on the new
top with the partition unchanged (written at 10:08). The chain report, the
chain order file, the masked flop list and the spare table came out the
same as on the earlier top, byte for byte. The copies checked last had the
MD5 sums below, equal to the originals, which were unchanged when this
record was written.

::

   206cbf0b7054ed8a89d6d7a3ff2d13cb  eq_channel.v
   840e041b11d35fc9fd94a3f66c61a8a4  eq_channel.def
   739b0367d3061ac767c56d15a039238e  urial_eq.v
   c7b09fc26ac40d2dc20dea09f044da1b  urial_eq.def

The checks were run with these commands, at four threads.

::

   make check-scan THREADS=4 SCAN_TOP_NETLIST=build/final30/urial_eq.v \
       SCAN_CHANNEL_NETLIST=build/final30/eq_channel.v CHECK_BUILD=build/scan-2
   make check-capture THREADS=4 CAPTURE_TOP_NETLIST=build/final30/urial_eq.v \
       CAPTURE_CHANNEL_NETLIST=build/final30/eq_channel.v CHECK_BUILD=build/scan-2
   make check-floorplan THREADS=4 CHECK_BUILD=build/scan-2
   make spare-table THREADS=4

The floorplan check and the spare table took the default paths
``build/LEVEL/final/LEVEL.def``, which held the same copies, with the
partition's LEF from ``build/eq_channel/abstract``.

.. table:: Results on the 3.0 final netlists and DEFs

   ================ ======= =====================================================
   Check            Result  Figures
   ================ ======= =====================================================
   check-scan       PASS    20 chains, 16,065 flops, 96 bits a chain with none
                            wrong; each of the 144 spare flops carried 41 to 58
                            zeros and 38 to 55 ones, none wrong
   check-capture    PASS    64 patterns (32 a clock), 983,104 bits with no
                            mismatch, 704 flops masked, BIST passed after the
                            exit, 127 s
   check-floorplan  PASS    partition 592,104 of 1,058,274 um2 (55.95%, limit
                            55.95%) with 32 spare groups; channels 39.84 um;
                            16 top groups above y 1,360.80 um
   ================ ======= =====================================================

Lines of the capture report:

::

   Group      Name      Patterns   Compared  Mismatches   Masked
   domain     core_clk        32    491,552           0   22,528
   domain     apb_clk         32    491,552           0   22,528
   partition  top             64    260,416           0    8,192
   partition  u_chan0         64    180,672           0    9,216
   PASS capture: 64 patterns, 983,104 bits compared, 704 flops masked, BIST passed after the exit, 127 s

3 Chains
========

The chains traced in the 3.0 netlists are given below, beside release 2.0
(run ``scripts-7``, the same script on the 2.0 final netlists). No chain
inverts.

.. table:: Chains before and after

   ============ ======= ======= ====== ============= ==============
   Level        Chain   Clock   Flops  Spare flops   Release 2.0
   ============ ======= ======= ====== ============= ==============
   eq_channel   4p      core    742    8             742 (8 spares)
   eq_channel   4p + 1  core    743    9             742 (8)
   eq_channel   4p + 2  core    740    7             741 (8)
   eq_channel   4p + 3  core    742    8             742 (8)
   urial_eq     16      core    1,306  4             1,304 (4)
   urial_eq     17      core    1,306  4             1,305 (5)
   urial_eq     18      core    1,305  4             1,302 (4)
   urial_eq     19      APB     280    4             279 (3)
   all          20              16,065 144           16,058 (144)
   ============ ======= ======= ====== ============= ==============

Each partition chain holds as many functional flops as in release 2.0
(734, 734, 733 and 734), and only the split of the eight spare flops a
chain changed. At the top the core chains gain seven flops, which are the
registered grant of the merge (``grant_found``, ``grant_index[1:0]`` and
``grant_onehot[3:0]``). ``input_ready`` replaces ``active``, and twelve
flops of the scheduler and merge (``open[3:0]``, ``dropping[3:0]``,
``last_grant[1:0]`` and ``prefetch_tail[1:0]``) are now mapped without a
clock enable, so their instance names changed (``$_DFFE_`` to
``$_DFF_``). The APB chain holds the same 276 functional flops and one
spare flop more.

The chain order changed throughout, because both levels were placed and
stitched again. Against the 2.0 order file at most 8 flops of any chain
keep their place (4 to 7 in the partition chains). The capture bench run
with the 2.0 order file stops at once:

::

   FAIL capture: .../capture/chain_order.txt: 13 names are no scan flop and 20 scan flops are missing, such as u_merge.last_grant[0]$_DFFE_PP1P_

4 Test time and masked flops
============================

The longest chain holds L = 1,306 flops, one more than in release 2.0, so
at 20 MHz a load takes 65.3 us, a pattern (L + 3) x 50 ns = 65.45 us, and
a set of N patterns ((L + 3) N + L) x 50 ns = (1,309 N + 1,306) x 50 ns.

The capture script found 704 flops whose captured value depends on SRAM
read data: 144 in each partition and 128 at the top, the read-word
registers of the 14 SRAMs. The list is the same, name for name, as that of
release 2.0, since no SRAM read register moved.

5 Documents and hand-off lists
==============================

The figures above replace those of release 2.0 in the interface
datasheet (Section 11 and the test time of 11.3), the specification
(Sections 12.1 and 15.6), the integration notes (Section 8.1), the chain
tables of both layout documents, the design review's R26 and the README's
status. The test protocol of the hand-off is copied from Section 11 of
the interface datasheet by ``scripts/handoff_tables.py protocol``, and a
copy written from the edited datasheet carries the 3.0 chain table and
test time. The chain order and masked flop lists of the hand-off are
written by the capture script into the build folder and are not
committed. The committed spare table, ``doc/spare_cells.rst``, is
generated by ``scripts/spare_table.py`` and lists each spare flop's scan
input and scan enable, so it was written again from the 3.0 DEFs with
``make spare-table``. All 48 groups are there with 15 cells each, the
partition's flops clocked from ``_00146_`` and the top's from ``core_clk``
(12) and ``apb_clk`` (4).

6 Bad inputs
============

The three checks were run again on damaged copies of the 3.0 files, and
each failed as it should.

.. table:: Damaged inputs

   ======================================== ================ ==================================================
   Input                                    Check            Result
   ======================================== ================ ==================================================
   ``damage.py spare-reset`` on the         check-scan       FAIL, 4 chains and 16 spare flops wrong; the tied
   partition netlist                                         ``spare_g00`` carried no one (42 to 56 zeros, 40
                                                             to 54 wrong) in each copy, and so did the three
                                                             spare flops behind it on chain 4p
   ``damage.py spare-unchain`` on the       check-scan       FAIL, chain trace: 1 eq_channel scan flop on no
   partition netlist                                         chain
   release 2.0 chain order file             check-capture    FAIL, 13 names are no scan flop and 20 scan flops
                                                             are missing
   ``damage.py order-swap`` on the 3.0      check-capture    FAIL, 176 mismatches
   chain order file
   ``FLOORPLAN_SELF_TEST=1``                check-floorplan  every damaged copy caught, 12 passed, 0 failed
   ======================================== ================ ==================================================

7 Not checked
=============

``make handoff`` was not run, because no 3.0 sign-off run exists yet and
the collection stops without one. The capture mode was not timed on the
3.0 layouts, and no other project script was run. The spare maps of both
levels were not drawn again, since they show placement only. The
verification datasheet's results table stays that of release 2.0 (run
``scripts-7``) until the scripts are run on the signed-off 3.0 layouts. If
the 3.0 layouts are made again, these figures must be measured again.
