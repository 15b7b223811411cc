.. ============================================================================
.. urial_eq-cts-1.rst
.. Clock trees and output-buffer branches of the top
.. ============================================================================

=========================================
Run urial_eq-cts-1: clock tree of the top
=========================================

1 Result
========

Both clocks of the top have trees of fanout 8 at most, built with buffers
of drive 2 to 16. The tree of ``core_clk`` balances the partitions' clock
pins against the insertion delay that the partition views give, and the two
output buffers hang on branches of their own that lead their facing flops
by 0.60 ns. After repair at the slow and fast corners every path meets on
placement estimates, as the table below shows.

.. table:: Timing after the tree (placement estimates)

   ======= =========== =========== ========== ==========
   Corner  Setup WNS   Setup TNS   Hold WNS   Hold TNS
   ======= =========== =========== ========== ==========
   slow    +0.083 ns   0           +0.242 ns  0
   fast    +2.155 ns   0           +0.039 ns  0
   ======= =========== =========== ========== ==========

The stage adds 96 hold buffers, 22 design-rule buffers and 1,128 antenna
diodes, and leaves 24,447 cells at 60.7% of the band's rows.

2 Partition latency
===================

The routed partition views carry a clock tree path of 0.88 to 1.66 ns at
the slow corner (``min_clock_tree_path`` and ``max_clock_tree_path`` of
``core_clk``). The tree builder balances against these, so the partition
pins are clocked first and the top's registers about 1.7 ns later.

::

   [INFO CTS-0901]  Latency 663.0 - 2413.3 ps, skew 1750.2 ps, largest slew at a register 92.4 ps
   [INFO CTS-0901]  Latency 851.9 - 861.0 ps, skew 9.1 ps, largest slew at a register 88.1 ps

The first line is ``core_clk`` with the partition pins, the second
``apb_clk``. The gated APB clock of eight registers got a buffer of its own
from the tree builder, so no buffer had to be inserted by hand.

3 Output buffer branches
========================

The specification's read path of the output buffers needs each SRAM clock
pin about 0.6 ns ahead of the flops that face it. Both SRAM clock pins are
taken off ``core_clk`` before the tree is built. Afterwards a buffer below
each SRAM drives its ``A_CLK`` and ``A_BIST_CLK``, and its input is moved
along the taps of the core tree until the arrival at the SRAM is 0.6 ns
before the mean arrival at the flops that capture its read data. The size
of the branch buffer trims the rest.

The first search took the tap with the nearest arrival anywhere on the die
and stopped after four tries. On the routed partition views it gave 0.68
and 0.98 ns, because a far tap brings a long wire whose delay the search
had not measured. Taps within reach of the SRAM and the buffer's size as a
trim brought ``g_bank[0]`` to 0.65 ns. The east buffer ``g_bank[1]`` found
no earlier tap within 400 um, and within 900 um it reached 0.45 ns. On the
placement of the final flow, whose test ports are buffered, both reach
0.60 ns.

.. table:: Lead of the output buffers' clock pins

   ============================== =============== ===============
   Search                         g_bank[0] (ns)  g_bank[1] (ns)
   ============================== =============== ===============
   any tap, four tries            0.68            0.98
   within 400 um, trimmed         0.65            0.41
   within 900 um, trimmed         0.65            0.45
   the same, final placement      0.60            0.60
   ============================== =============== ===============

Hold into the SRAMs is repaired with 0.15 ns of hold uncertainty on their
clock pins, 0.1 ns over the clock's own, and the rest of the design with a
hold margin of 0.03 ns.

4 Shift paths and scan enable
=============================

The flow times the functional mode, in which ``scan_en`` and ``test_mode``
are held at 0. After the functional repair their case values are removed
and hold is repaired again, so the shift paths between scan flops are
repaired as well. Design rules are repaired with the same ports free, since
a port under case analysis keeps all its loads. ``scan_en`` then drives one
buffer at the root of its tree.

5 Not checked
=============

The leads are measured on placement estimates. The extracted figures of the
routed layout are in run ``urial_eq-route-1``, and the sign-off figures in
run ``urial_eq-signoff-1``.
