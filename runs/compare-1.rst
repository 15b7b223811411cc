.. ============================================================================
.. compare-1.rst
.. Port comparison of release 2.0 and the tree
.. ============================================================================

=====================================================
Run compare-1: release 2.0 and the tree at the pins
=====================================================

The 160 MHz grade must behave exactly as release 2.0 at every port of
``urial_eq``, on the same edges, with the ID register as its one visible
change. ``make compare-ports`` checks this by simulation. It takes the 14 RTL
files listed in ``designs/urial_eq.json`` from commit 1822ed1 with
``git show`` into ``build/compare/base``, sets the ID constant of the copy of
``rtl/eq_apb_regs.v`` from ``32'h4551_0200`` to ``32'h4551_0300`` (the text
must occur exactly once), and simulates every run of the design's bench list
on that copy and on the tree's RTL with the same plusargs. The file list of
the design description must be the same at both commits.

A monitor, ``tests/port_trace.sv``, is bound to ``urial_eq`` and writes all
31 ports (286 bits, inputs and outputs) at each rising edge of ``core_clk``
and of ``apb_clk``, with the time in ps and the clock's name. The values are
those just before the edge, as the flops sample them. The script merges the
two traces of a run by time and clock, and a run passes only if both
testbench runs end with ``BENCH PASS`` inside the time-out, both traces are
complete and hold edges, and every edge is present in both with equal
values. ``build/compare/summary.txt`` holds one line a run.

Commands
========

The run was made in the ``compare`` worktree on 2026-12-21 at four
threads, with the simulator's runs one after the other.

::

   make compare-ports
   make compare-ports COMPARE_TREE_RTL=build/compare_late/rtl COMPARE_OUT=build/compare_late/out
   make compare-ports COMPARE_BASE=0000000 COMPARE_OUT=build/compare_bad/base
   make compare-ports "COMPARE_ID_NEW=32'h4551_0200" COMPARE_OUT=build/compare_bad/id_kept
   make compare-ports "COMPARE_ID_OLD=32'h4551_0201" COMPARE_OUT=build/compare_bad/id_missing
   make compare-ports COMPARE_TIMEOUT=1 COMPARE_OUT=build/compare_bad/timeout

The base side was 1822ed1b09cb5752ec2a7a34a56ba924e3383ad8. The tree's
``rtl/`` was that of a37b8a2, which differs from the base only in the ID
constant and its comment.

Results
=======

All 12 runs passed. Each run's two traces were also equal byte for byte,
which ``cmp`` confirmed. The edges compared in each run are listed below.

.. table:: Runs of compare-1

   ================ ======== ========= ========= ============ ======== ================
   Run              Result   core_clk  apb_clk   Edges with   Edges    Testbench, both
                             edges     edges     unknown bits differ   sides
   ================ ======== ========= ========= ============ ======== ================
   workload         PASS     15,293    4,779     6,284        0        BENCH PASS
   one_channel      PASS     9,604     3,001     6,284        0        BENCH PASS
   idle             PASS     8,720     2,725     11,445       0        BENCH PASS
   latency          PASS     7,130     2,228     6,417        0        BENCH PASS
   backpressure     PASS     11,120    3,475     6,284        0        BENCH PASS
   registers        PASS     97,844    30,579    24,470       0        BENCH PASS
   resets           PASS     33,120    10,350    6,301        0        BENCH PASS
   bist             PASS     17,220    5,381     6,284        0        BENCH PASS
   whole_segments   PASS     12,224    3,820     6,284        0        BENCH PASS
   vectors          PASS     5,453     1,704     6,300        0        BENCH PASS
   random_seed1     PASS     14,468    4,521     7,296        0        BENCH PASS
   range            PASS     20,759    6,487     24,932       0        BENCH PASS
   ================ ======== ========= ========= ============ ======== ================

In total 252,955 core clock edges and 79,050 APB clock edges were compared.
The 24 simulations and the comparison took between 22 and 36 s of wall time
in the five passing runs made for this record, one of them in a new clone of
the branch, on a machine with other work running (load about 5). The aim was
under 10 minutes.

::

   PASS compare-ports: 12 runs, every port equal at every edge

Bad inputs
==========

Each bad input made the target fail. The late output register is a copy of
``rtl/`` in ``build/compare_late/rtl`` whose ``eq_merge.v`` loads a new
register ``tdata_early`` where it loaded ``m_axis_tdata``, and
``m_axis_tdata`` then takes ``tdata_early`` one clock later.

::

   +    reg [63:0] tdata_early;
   +
   +    always @(posedge clk) m_axis_tdata <= tdata_early;
   +
        always @(posedge clk) begin
            if (from_prefetch) begin
   -            m_axis_tdata <= prefetch_data[prefetch_head];
   +            tdata_early <= prefetch_data[prefetch_head];
            end else if (push_output) begin
   -            m_axis_tdata <= push_data;
   +            tdata_early <= push_data;

The results of each case are listed below.

.. table:: Bad inputs of compare-1

   ============================== ========================================================
   Input                          Result
   ============================== ========================================================
   ``m_axis_tdata`` one cycle     FAIL, 11 of 12 runs. workload differs first at core_clk
   late (``COMPARE_TREE_RTL``)    edge 4,789 (29,928.125 ns) on ``m_axis_tdata``, base
                                  64'hfec2fc70041d01c2 and tree unknown. The tree's
                                  testbench failed every run but idle, which sends no beat
                                  out, and idle passed the comparison for that reason.
   base commit 0000000            FAIL before any simulation: commit 0000000 is not in
                                  this repository's history
   clone of depth 1               FAIL in the same way for 1822ed1
   ID left at 0x4551_0200         FAIL, 4 runs (registers, resets, bist, range), each
                                  first on ``apb_prdata``, base 32'h45510200 and tree
                                  32'h45510300. The base testbench failed those runs.
   ID text absent (0x4551_0201)   FAIL before any simulation: found 0 times, expected once
   time-out of 1 s                FAIL, 6 runs whose simulation was still running after
                                  1 s, each named with its log
   ============================== ========================================================

What was not compared
=====================

Internal signals were not traced, only the ports of ``urial_eq``. Values
are taken at rising clock edges alone, so a change between two edges that
settles before the next one is not seen. The inputs are compared too, but
they come from the same testbench on both sides and can only differ after
an output has.

An unknown bit is written as ``x`` and compared as a character, so an
unknown on both sides counts as equal. ``m_axis_tdata`` has no reset and is
unknown in every run until the first output beat (about 30 us, and for the
whole idle run). The other outputs are unknown only at the first core edge
(3.125 ns) and, for ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, at
the first three APB edges up to 13.1 ns.

What rests on simulation
========================

The claim that the tree equals release 2.0 at its pins rests only on the 12
runs of the design's bench list, in RTL, with zero delays, in the team's
simulator. It is not a proof. The netlists were not simulated, the fault
testbench and the other benches in ``tests/`` were not run, and the
signoff bench's Verilator build was not needed and not tried. A
``m_axis_tvalid`` one cycle late was not tried as a bad input.

The target is not yet a step of continuous integration, because
``tests/ci.sh`` was left unchanged by this run. It needs a clone that holds
commit 1822ed1, and a shallow clone fails, as shown above.
