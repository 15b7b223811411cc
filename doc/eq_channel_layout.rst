.. ============================================================================
.. eq_channel_layout.rst
.. Floorplan, grid and scan of the channel partition
.. ============================================================================

=================================
Urial-EQ channel partition layout
=================================

1 Design
========

The channel partition ``eq_channel`` is hardened once and placed four times
along the south edge of the top. Its three SRAMs stand as vertical strips on
the west and east edges, turned so that their signal pins, which all lie on
the macro's south edge, face the logic column between them. Every port pin
lies on the north edge, grouped by interface above the logic that uses it.
Signals route on Metal1 to Metal5, and the supply pins are the TopMetal1
straps, which the top joins from TopMetal2.

.. figure:: eq_channel_placement.png

   Placed partition, north up.

2 Outline
=========

The die is 800.16 x 1,398.60 um and the core is inset by one site width
(2.40 um) at the sides and one row (3.78 um) at the top and bottom, which
gives 368 rows of 1,657 sites and a core of 1,106,378 um2. The outline
follows from the plan's 410,000 um2 of cells after scan, tree and repair,
213,519 um2 of SRAM and 56% utilization.

The first placement holds 368,731 um2 of cells with scan and placement
repair (52.7% of the core with the SRAMs). The tree and timing repair add
15 to 20% of cell area on this kit, so the partition will end at 58 to 59%.
Holding 56% needs a core of about 1,160,000 um2, for example 800 x 1,440 um,
which still fits the 1,440 um left under the top's band. The outline stays
at the plan's size until the RTL is frozen.

3 Macros
========

The macros are found by master name and placed flush with the core edge, as
the following table lists. Rows are cut 20 um around each macro, and the same
keep-out is a placement blockage, so that no cell is placed in it.

.. table:: SRAM strips

   ================= =================================== ====== =========== ===================
   Memory            Master                              Orient Corner      Size on die (um)
   ================= =================================== ====== =========== ===================
   correction        RM_IHPSG13_1P_256x64_c2_bm_bist     W      north-west  118.78 x 784.48
   segment buffer    RM_IHPSG13_1P_256x32_c2_bm_bist     E      north-east  118.78 x 416.64
   FIR coefficients  RM_IHPSG13_1P_256x48_c2_bm_bist     E      south-east  118.78 x 596.48
   ================= =================================== ====== =========== ===================

The east strips leave a gap of about 375 um between them, which the logic
fills. The logic column between the strips is 518 um wide.

4 Pins
======

The port pins are placed on Metal4 along the north edge in the spans of the
following table, west to east. Each span lies inside the logic column, so no
port wire crosses a strip.

.. table:: Pin groups on the north edge

   ======== ======================================== ==========
   Group    Ports                                    Span (um)
   ======== ======================================== ==========
   test     test_mode, scan_en, scan_in, scan_out    150 to 180
   bist     bist_*                                   185 to 235
   cfg      cfg_*                                    240 to 390
   clock    core_clk, core_rst_n, func_rst_n         395 to 405
   smp      smp_*, busy                              410 to 470
   seg      seg_*, wake                              480 to 650
   ======== ======================================== ==========

5 Power grid
============

The grid has the layers of the following table. Metal1 rails and Metal5
straps both run east to west, so each joins the TopMetal1 straps by via
stacks. Over the strips, the macros' Metal4 supply pins (VDD!, VDDARRAY! and
VSS!) also run east to west once the macro is turned, and every TopMetal1
strap that crosses them drops a via stack onto them. VDDARRAY! joins VDD.

.. table:: Grid layers

   ========== =========== ========== ========== ===========
   Layer      Direction   Width (um) Pitch (um) Offset (um)
   ========== =========== ========== ========== ===========
   Metal1     horizontal  0.44       rows       rows
   Metal5     horizontal  2.0        45.36      10.0
   TopMetal1  vertical    3.6        45.6       12.0
   ========== =========== ========== ========== ===========

A TopMetal1 pitch of 45.6 um puts at least two VDD and two VSS straps over
each 118.78 um strip, on both rows of supply pins of the macro. The TopMetal1
straps are the supply pins of the partition, and the static drop of the
partition must stay within 0.8% of the supply at full-load power.

6 Scan
======

After the floorplan and before the grid, every flop is replaced by its scan
flop with reset (sg13g2_dfrbp* to sg13g2_sdfrbp*), with SCE on ``scan_en``.
After a first global placement four chains are stitched by location, from
``scan_in[c]`` to ``scan_out[c]``. Each chain takes a quarter of the flops
ordered west to east, runs down the west half of its column and back up the
east half in 30 um strips, so that both ends lie near the north edge. The
following rules hold.

* The register on the ungated root clock (the clock gate's enable) leads
  chain 0, and no chain mixes it with gated flops further on.
* No chain ends on the first stage of a synchronizer (``*first_stage*``).
* ``scan_en`` reaches the flops through a buffer tree.
* The clock gate keeps ``scan_en`` on its test enable.

7 Flow
======

The flow is one script a stage under ``flow/eq_channel``, with its settings
in ``settings.mk`` grouped by stage. Each stage writes a database and a DEF
to ``build/eq_channel`` and is redone only when the content of its inputs or
settings changes. The stages are listed in the following table.

.. table:: Stages and targets

   ============ ================== ==================================================
   Checkpoint   Script             Work
   ============ ================== ==================================================
   1_floorplan  floorplan.tcl      outline, tracks, macros, cut rows, pins
   2_scan       scan_swap.tcl      scan flop swap
   3_pdn        pdn.tcl            supply connections and grid
   4_gpl        place_global.tcl   global placement, chains, placement repair
   5_dpl        place_detail.tcl   detailed placement, timing at the slow corner
   ============ ================== ==================================================

``make floorplan-eq_channel`` runs to 1_floorplan, ``make gpl-eq_channel`` to
4_gpl and ``make place-eq_channel`` to 5_dpl. ``make picture-eq_channel``
draws the figure of Section 1.

A stage stops on a constraint that matches nothing, an unconstrained or
unclocked endpoint after stitching, a macro that is not fixed, lies outside
the core, is off the manufacturing grid or overlaps another, and an
unconnected supply pin or grid shape. ``make check-floorplan-eq_channel``
holds the global placement to Sections 2 to 6 and then checks that damaged
copies of it (a mirrored west strip, a pin on the west edge and a cut chain)
fail. ``make check-eq_channel`` does the same for the detailed placement,
where no cell may stand in a keep-out.
