.. ============================================================================
.. eq_channel-cts-1.rst
.. First clock tree of the channel partition
.. ============================================================================

==================================
Run eq_channel-cts-1: clock tree
==================================

1 Result
========

The resynthesized netlist, with the coefficient command register, was taken
through the clock tree and timing repair on the plan's outline
(800.16 x 1,398.60 um). The figures below are read with placement estimates
in the merged mode.

.. table:: Figures after the tree and repair

   ======== ========= ========= ========= =========== ======= ======= ===========
   Corner   WNS (ns)  TNS (ns)  Hold (ns) Area (um2)  Cells   Skew    Utilization
   ======== ========= ========= ========= =========== ======= ======= ===========
   slow     +1.207    0.000     +0.155    585,986     21,943  78 ps   53.0%
   fast     +2.802    0.000     +0.098    585,986     21,943          53.0%
   ======== ========= ========= ========= =========== ======= ======= ===========

The tree holds 700 buffers and inverters for 2,932 sinks, with 8 loads at
most on any net, and its latency is 1.38 to 1.46 ns at the slow corner. The
enable register of the root gate lands in the tree at 1.51 ns, within
0.31 ns of the mean register latency, so it needs no branch of its own.

2 SRAM branches
===============

Each macro clock was taken off the gated net before the tree was built and
driven from the gate by a chain of buffers, chosen from six candidates by the
lead at the slow corner:

::

   branch sram_clock_correction 2:sg13g2_buf_16: 0.701 ns against 0.600
   branch sram_clock_correction 3:sg13g2_buf_16: 0.605 ns against 0.600
   branch sram_clock_correction: 3 x sg13g2_buf_16

The leads over the facing flops came to 0.59 to 0.61 ns on average, the
narrowest flop 0.55 ns and the widest 0.63 ns.

3 Outline
=========

With 53.0% after the tree, the core was cut to 350 rows (800.16 x 1,330.56 um
die), which the layout datasheet derives. The same run on that outline read
587,612 um2 and 55.8%.

4 Not checked
=============

Routing, extraction and the sign-off timing were not part of this run. The
leads are placement estimates, which run eq_channel-final-1 later showed to
be 0.05 to 0.16 ns too high.
