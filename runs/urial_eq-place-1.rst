.. ============================================================================
.. urial_eq-place-1.rst
.. First placement of the top level
.. ============================================================================

===============================
Run urial_eq-place-1: placement
===============================

1 Result
========

The synthesized netlist of the top, with the four partitions as abstracts
of their placed database, was placed through detailed placement. Timing is
read at the slow corner (1.08 V, 125 C) with scan flops, the APB clock gate,
OCV derates of 0.95 and 1.05 and 0.215 ns of setup uncertainty in, and with
ideal clocks. The final figures are listed below.

.. table:: Figures after detailed placement

   ============================== ===================================
   Figure                         Value
   ============================== ===================================
   die                            3,360.48 x 1,742.58 um
   partitions                     4 x 800.16 x 1,398.60 um, 39.84 um channels
   band above the partitions      301.30 um
   standard cells                 22,390 (18,569 from synthesis)
   standard-cell area             422,126 um2
   band utilization               58.2%
   setup WNS / TNS                +0.76 ns / 0 ns
   hold WNS / TNS                 -0.47 ns / -13.71 ns (74 endpoints)
   flow run time                  20 to 30 s, partition views to 5_dpl
   ============================== ===================================

The four top chains hold 1,292, 1,292 and 1,291 flops on ``core_clk``
(``scan_in[18:16]``) and 276 on ``apb_clk`` (``scan_in[19]``). The sixteen
partition chains were joined to their scan outputs by the stitch, because
the netlist ties every ``scan_out`` bit low. A trace from each ``scan_in``
port through the repair buffers reaches its own ``scan_out`` on all twenty
chains.

The early sign-off run on ``5_dpl.def`` was made with a copy of the top's
configuration that gives ``eq_channel`` its LEF and its slow, typical and
fast views. It ends SIGNOFF PARTIAL with lock, sdc (30 of 30 items),
constrained (26 of 26) and exceptions (3 of 3) passed.

2 Band height
=============

The plan sized the band for 12,000 cells of the top. Synthesis gives 18,569
cells with 4,151 registers, 1,536 of them the merge's entry tags, and the
first placement filled the 240 um band to 79.5% before any timing repair.
The band was raised to 300 um, so the die grows by 60 um in height.

The scheduler's channel register drove ``seg_valid`` from the west end of
the band, and ``seg_valid`` is an AND of ``seg_ready`` from the partition
(``eq_scheduler``, ``assign seg_valid[c]``). The turn from the partition's
output back to its input then crossed 2.5 mm of the top in one cycle:

::

   1.507    1.507 ^ u_chan3/seg_ready (eq_channel)
   0.114    4.199 ^ u_chan3/seg_valid (eq_channel)
  -3.138    3.789   library setup time
  -0.410   slack (VIOLATED)

Each channel's ``channel_*`` and ``wake_count`` registers of the scheduler
and ``near_*`` registers of the merge are now fenced into a 20 um strip
above their partition, as the floorplan intends. A 60 um strip also met
timing but took so much of the band from the other cells that a 240 um band
could no longer be placed (GPL-0301, 108%).

The table below compares the runs. The first two used an earlier netlist of
the same RTL, and the last row holds the final inputs, which also place
the grid with the platform's technology LEF.

.. table:: Band and fences

   ==================================== =========== ========= ========== ===========
   Run                                  Utilization WNS (ns)  TNS (ns)   Worst path
   ==================================== =========== ========= ========== ===========
   240 um band, no setup repair         79.5%       -1.65     -610.54    merge write pointer
   300 um band, setup repair            59.1%       -0.41     -1.12      chan3 ready to valid
   300 um band, repair, 20 um fences    58.3%       +0.41     0.00       m_axis_tready
   the same, final inputs               58.2%       +0.76     0.00       m_axis_tready
   ==================================== =========== ========= ========== ===========

3 Long paths
============

The worst setup path runs from the port ``m_axis_tready`` (3.6 ns input
budget) through the merge's output-register enable, which fans out to the
64 bits of ``m_axis_tdata`` and their prefetch multiplexers, with 0.765 ns
to spare. The reads of the two output buffers follow within 0.05 ns. The merge's read of its 512 entry tags
(``read_pointer`` to ``read_tag_early``) came next in the earlier runs at
-0.26 ns, because the tags are flops spread along the band.

The worst hold paths end at the input pins of the two output buffers
(``u_merge.g_bank[*].u_buffer.g_macro.u_macro``), whose input hold at the
slow corner is up to 1.08 ns. They are left to the clock tree, which
must give each SRAM clock pin its own early branch.

4 Feed points
=============

Each rail is fed at five points on its TopMetal2 strap nearest the middle of
the partition row, spread evenly over the row's width. They are the top's
power sources for the sign-off configuration.

.. table:: Feed points on TopMetal2 (um)

   ===== =================================================================
   Net   Points (x, y)
   ===== =================================================================
   VDD   (352.175, 732.680) (1016.210, 732.680) (1680.240, 732.680)
         (2344.270, 732.680) (3008.305, 732.680)
   VSS   (352.175, 712.680) (1016.210, 712.680) (1680.240, 712.680)
         (2344.270, 712.680) (3008.305, 712.680)
   ===== =================================================================

The middle point lies over the channel between ``u_chan1`` and ``u_chan2``,
on the same strap.

5 Not checked
=============

The static drop was not analysed, and the partitions' own grids enter only
as their TopMetal1 pins. Hold, the clock tree, routing and the sign-off
checks lie beyond this run. The partition outputs ``busy`` and
``scan_out[1]`` reach 1.13 ns of transition at their pins against the limit
of 1.0 ns, with a single buffer as load, which only the partition can mend.
The input ``mbist_en`` reaches the first stage of its synchronizer under a
set_max_delay with hold cut, which check_setup lists as unconstrained. The
flow accepts such an endpoint and prints it.
