.. ============================================================================
.. integration.rst
.. Notes for integrating Urial-EQ into the chip
.. ============================================================================

===============================
Urial-EQ integration notes
===============================

1 Design
========

Urial-EQ is delivered as one hardened block, ``urial_eq``, which contains
four placed copies of the hardened partition ``eq_channel``. Ports,
registers and behaviour are given in the Urial-EQ interface datasheet. This
note gives what the chip's floorplan, grid, clock tree, timing and software
need from the block.

2 Views
=======

``make handoff`` collects the views below in ``build/handoff/``, with a
manifest of their checksums. The top's views contain the partitions.

.. table:: Hand-off views

   ================ ========================================== ========================================
   View             Top level (urial_eq)                       Partition (eq_channel)
   ================ ========================================== ========================================
   GDS              urial_eq.gds, partitions merged            eq_channel.gds
   LEF              urial_eq.lef                               eq_channel.lef
   Liberty          urial_eq_slow.lib, _typ.lib, _fast.lib     eq_channel_slow.lib, _typ.lib, _fast.lib
   netlist          urial_eq.v, partitions as instances        eq_channel.v
   parasitics       urial_eq.spef                              eq_channel.spef
   constraints      urial_eq.sdc, modes func, shift, mbist     eq_channel.sdc
   ================ ========================================== ========================================

Each Liberty view is written with one corner loaded and without the port
drivers of the constraints. Path exceptions given with ``-through`` or
``-to`` are left out of the timing models, so a model can be tighter than
the block.

3 Outline and pins
==================

The block is 3,360.48 x 1,674.54 um. Its signals route on Metal1 to
TopMetal1, and TopMetal2 carries only its supply straps. The pins lie on
the edges below.

.. table:: Pin sides

   ============ ==============================================================
   Edge         Ports
   ============ ==============================================================
   west         ``s_axis_*``
   east         ``m_axis_*``
   north        ``apb_p*``, test ports, ``mbist_*``, clocks and resets (centre)
   ============ ==============================================================

4 Power
=======

The supplies are VDD and VSS on TopMetal2 straps across the whole die. The
block was analysed with five feed points per rail on TopMetal2, given below,
and the chip grid must reach at least these. The static drop at full-load
power was 0.584% in the top and 0.038% in each partition, together 0.622%
against the block's limit of 1.6%.

.. table:: Feed points (um)

   ====== ==================================================== =======
   Rail   x                                                    y
   ====== ==================================================== =======
   VDD    352.175, 1,016.210, 1,680.240, 2,344.270, 3,008.305  692.680
   VSS    352.175, 1,016.210, 1,680.240, 2,344.270, 3,008.305  672.680
   ====== ==================================================== =======

Full-load power at the typical corner is about 121 mW, of which about
100 mW is SRAM.

5 Clocks and resets
===================

``core_clk`` and ``apb_clk`` are asynchronous. Each is buffered inside the
block. The core clock's insertion delay to the registers is 2.86 ns at the
slow corner and 1.23 ns at the fast corner, and the APB clock's is 0.88 ns
and 0.38 ns. Both resets and ``mbist_en`` are synchronized inside the
block, so they may be driven asynchronously.

6 Timing budgets
================

The block was closed with the budgets below, counted from the mean clock
arrival at its registers, with an ``sg13g2_buf_2`` driving each input and
10 fF on each output.

.. table:: Port budgets

   ============ ============== ==============================================
   Ports        Delay outside  Source
   ============ ============== ==============================================
   s_axis_*     2.9 ns         memory controller adjacent
   m_axis_*     3.6 ns         display processor across the die
   apb_p*       9.0 ns         APB, 50 MHz
   scan ports   40% of 50 ns   tester, shift mode only
   ============ ============== ==============================================

7 Test
======

``test_mode`` high bypasses the reset synchronizers, and ``scan_en`` high
opens every clock gate. The chains run from ``scan_in[n]`` to
``scan_out[n]`` and shift at up to 20 MHz. Their lengths on the final
netlists are listed below.

.. table:: Scan chains

   ======== ============ =========== ========
   Chains   Clock        Placed in   Length
   ======== ============ =========== ========
   0 to 15  core_clk     partitions  733, 734
   16, 17   core_clk     top         1,300
   18       core_clk     top         1,298
   19       apb_clk      top         276
   ======== ============ =========== ========

Raising ``mbist_en`` runs March SS on all 14 SRAMs in about 5,650 core
cycles. The block discards traffic and holds its functional logic in
reset while it runs.

8 Software
==========

The coefficient memories are undefined after a core reset and after a BIST
run. Software must write every correction word and FIR set that the
channel's segments use before it enables the channel. A coefficient access
to an enabled or busy channel completes with PSLVERR.
