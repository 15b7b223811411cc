.. ============================================================================
.. eq_channel-place-1.rst
.. First placement of the channel partition
.. ============================================================================

==================================
Run eq_channel-place-1: placement
==================================

1 Result
========

The synthesized RTL netlist of the partition was placed through detailed
placement on the plan's first outline (800 x 1,400 um). Timing is read at the
slow corner (1.08 V, 125 C) with scan flops, the clock gate, OCV derates of
0.95 and 1.05 and 0.215 ns of setup uncertainty in, and with ideal clocks.
The following table gives the figures at each checkpoint.

.. table:: Figures by checkpoint

   ======== ======== ======== ========= ================= ======= ===========
   Stage    WNS (ns) TNS (ns) Hold (ns) Design area (um2) Cells   Utilization
   ======== ======== ======== ========= ================= ======= ===========
   4_gpl    0.00     0.00     -0.88     582,250           21,799  52.7%
   5_dpl    0.00     0.00     -0.88     582,250           21,799  52.7%
   ======== ======== ======== ========= ================= ======= ===========

The design area includes 213,519 um2 of SRAM. The worst setup slack is
+0.98 ns after global placement and +0.96 ns after detailed placement.
Setup is met, well inside the bar of -0.36 ns. The four
chains hold 743, 742, 742 and 742 flops. The flow from the netlist to
detailed placement takes about 30 s.

2 Long paths
============

The worst setup path is the read of the FIR coefficient SRAM
(``u_fir.u_sram.g_macro.u_macro/A_DOUT[15]`` to
``u_fir.u_sram.read_word[15]``). The macro's clock-to-output is 5.55 ns of
the 7.142 ns period, and only one buffer stands behind it:

::

   5.551    5.551 ^ u_fir.u_sram.g_macro.u_macro/A_DOUT[15]
   0.118    5.669 ^ rebuffer1300/X (sg13g2_buf_8)
                    0.933   slack (MET)

The next paths run from ``u_fir.current_tap`` through the FIR multipliers to
``u_fir.partial_low``. No RTL path needs more pipelining at placement, but
the SRAM read leaves under 1 ns for the clock tree's skew between the macro
and its capture flops.

3 Hold into the SRAMs
=====================

The worst hold path runs from the port ``cfg_wdata[63]`` straight into
``A_DIN[63]`` of the correction SRAM, which needs 0.9 ns of hold:

::

   0.086   data arrival time
   0.899   library hold time
  -0.863   slack (VIOLATED)

Every bit of ``cfg_wdata`` and ``cfg_addr`` into both coefficient SRAMs has
this path, since the port has a minimum input delay of 0. Hold repair would
need about 1 ns of delay cells on some 120 nets at the fast corner. A
register stage in the partition between these ports and the macro pins would
remove the paths.

4 Outline
=========

With tree and timing repair adding 15 to 20% to the 368,731 um2 of placed
cells, the partition will end at 58 to 59% utilization rather than 56%. A core
of about 1,160,000 um2 (800 x 1,440 um) holds 56%.

5 Not checked
=============

The clock tree, timing repair, routing, the fast corner and the drop of the
grid were not run. The picture is drawn without the GUI, whose display
controls are not available offscreen, so the power straps cover the cells.
The negative cases of the stage checks were shown for a constraint that
matches nothing and for unconstrained outputs; a bad macro and an open
supply pin were not provoked.
