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

.. figure:: eq_channel_layout.png

   Routed partition, north up.

2 Outline
=========

The die is 800.16 x 1,330.56 um. The core is inset by one site width
(2.40 um) at the sides and one row (3.78 um) at the top and bottom, which
gives 350 rows of 1,657 sites and a core of 795.36 x 1,323.00 um
(1,052,261 um2). The width is kept from the plan, so that the top's 40 um
channels between the four copies stay.

The height follows from the area after the clock tree and timing repair,
measured in run ``eq_channel-cts-1`` on the plan's outline: 585,986 um2 of
cells and SRAM, with 213,519 um2 of that in the three macros. Allowing
0.5% for routing repair and antenna diodes, 56% needs

    585,986 x 1.005 / 0.56 = 1,051,600 um2

of core, or 1,322 um of core height at 795.36 um, rounded up to 350 rows.
The routed partition reads the utilization given in Section 10.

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
   Metal5     horizontal  1.6        45.36      9.45
   TopMetal1  vertical    3.6        45.6       12.0
   ========== =========== ========== ========== ===========

The Metal5 offset is taken to the strap's center. At 9.45 um (2.5 rows) every
Metal5 strap lies centered between two Metal1 rails, since its pitch is 12
rows, and keeps 0.46 um from the TopVia1 pads of the rails' via stacks. Any
phase that put a strap over a rail shorted it to the stacks of the other
supply (run ``eq_channel-route-1``).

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

7 Clock tree
============

The partition clock ``core_clk`` enters at the north edge and drives the
root clock gate (``u_clock_gate.u_gate``, sg13g2_slgcp_1) and its enable
register (``clock_enable``), which runs on the ungated clock. Every other
register, the 166 clock gates of synthesis and the three SRAMs are clocked
behind the root gate. The tree is built with 8 sinks at most on a net, the
fanout limit of the kit, clocks included, and with 150 ps of skew at most.
The enable register is balanced into the tree, within 0.5 ns of the mean
latency of the port registers.

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off the gated
net before the tree is built. Each macro then gets a branch of its own from
the root gate, a chain of one to three buffers on a straight line toward its
clock pin, chosen so that the macro clock leads the flops that face it. The
facing flops are those that capture its read data and those that launch into
its inputs. Section 5 of the specification derives a lead of 0.6 ns.

The lead is measured at the slow corner on the mean clock arrival of each
register, with placement estimates while the branches are chosen and on the
extracted layout afterwards. Both take the kit's via resistance (22 ohm a
contact, 20 ohm a via on Metal1 to Metal5, 4 and 2.2 ohm on the top vias),
as sign-off does. The following table gives the figures that the flow holds.

.. table:: SRAM clock lead at the slow corner

   ============================= ============ ==================================
   Quantity                      Value        Use
   ============================= ============ ==================================
   lead aimed at                 0.6 ns       branch choice, mean of the flops
   window of the lead check      0.4-0.8 ns   every facing flop of each SRAM
   branch candidates             1 to 3 cells sg13g2_buf_8 or sg13g2_buf_16
   ============================= ============ ==================================

``make check-lead-eq_channel`` measures the lead on the final database,
extracted with the slow corner's capacitance (Section 8), and fails if any
facing flop lies outside the window. It then hangs each macro clock on the
leaf net of one of its capture flops and must fail on every macro.
``CHANNEL_LEAD_DB`` names another database, for example
``build/eq_channel/5_dpl.odb``, which has no tree and fails. The check reads
leads 12 to 23 ps longer than the nominal figures of Section 10, 0.524 to
0.649 ns (run ``spef-corners-1``). The top's two output buffers are held to
the same window by ``make check-lead-urial_eq``, and ``make check-scripts``
runs both checks.

8 Timing repair
===============

The tree and every later stage are timed with propagated clocks at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners together, and the
constraints are read again once the tree is built, so that the port budgets
count from the tree's mean latency. Repair runs in the merged mode of the
constraints, in which ``test_mode`` and ``scan_en`` are left free, so that the
shift paths get hold repair too. Every input and output port is buffered
(sg13g2_buf_4) before repair, and ``scan_en`` reaches the scan flops through
a buffer tree.

.. table:: Repair margins

   =================================== ======== ==============================
   Margin                              Value    Stage
   =================================== ======== ==============================
   setup                               0.2 ns   clock tree
   setup                               0.05 ns  global route
   hold                                0.1 ns   clock tree, global route
   hold                                0.05 ns  ECO on extracted values
   =================================== ======== ==============================

The SRAMs need 0.90 to 1.08 ns of input hold at the slow corner, of which
the lead and the launching flop's clock-to-output cover most. Hold repair
pads the SRAM inputs for the rest, with the margin of 0.1 ns.

After routing, the layout is timed on a SPEF that OpenROAD extracts from its
DEF with the kit's rules and via resistance, as sign-off does, because the
router's own extraction put the SRAM clocks up to 0.6 ns earlier and showed
hold misses into the SRAMs that sign-off does not see (run
``eq_channel-final-1``). The flow's extraction is nominal at both corners,
while sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at
the fast one, coupling included, and keeps the resistance.

``make spef-eq_channel`` writes ``eq_channel_slow.spef`` and
``eq_channel_fast.spef`` beside the nominal SPEF, extracted from the final
DEF in the same way and scaled by those factors. They agree with sign-off's
corner files within 0.001% on every net (run ``spef-corners-1``), and the
flat timing of both levels reads them.

9 Routing
=========

Signals route on Metal1 to Metal5 and clocks on Metal2 to Metal5. Global
routing reduces the capacity of each layer as follows, which keeps Metal1
and Metal2 for pin access.

.. table:: Global routing adjustments

   ======== ==========
   Layer    Adjustment
   ======== ==========
   Metal1   0.8
   Metal2   0.65
   Metal3   0.5
   Metal4   0.15
   Metal5   0.15
   ======== ==========

Detailed routing starts only from a global route with no overflow and a
setup slack of -0.1 ns or better at the slow corner. Antenna diodes
(sg13g2_antennanp) are added after global routing with a ratio margin of 30%
and again after detailed routing, for up to three rounds. Fill cells
(sg13g2_fill_1 to sg13g2_fill_8) are placed before detailed routing. Decap
cells are left out, because they break Metal1 spacing on this kit.

The SRAM pins lie 0.5 to 0.9 um apart on Metal2 and are 0.26 um tall, so
many miss the Metal3 tracks (0.42 um) and leave on Metal2. The keep-out
beside a macro holds no cells, and global routing cuts 90% of the Metal2
capacity over a strip 8 um to either side of each pin edge, so that long
vertical wires keep clear of the pin exits.

The ECO stage works on the routed database. Where the router left a marker
between the exits of two neighbouring macro pins, it moves the cells of the
net on the lower pin below the marker and those of the other net above it,
two rows further each round for up to three rounds, and routes the changed
nets again (run ``eq_channel-route-2``). It then extracts, and repairs setup
and hold on the extracted values where either misses at a corner.

10 Results
==========

The flow's figures at each checkpoint are given in the following table.
Slack is read with propagated clocks in the merged mode, on placement
estimates up to the tree, global-route estimates at 7_grt and the OpenROAD
extraction after routing. Area and utilization count the cells and the
SRAMs, without fill.

.. table:: Figures by checkpoint

   ========== ========== ========== ========== ========== =========== ======= ===========
   Checkpoint Setup slow Hold slow  Setup fast Hold fast  Area (um2)  Cells   Utilization
   ========== ========== ========== ========== ========== =========== ======= ===========
   6_cts      +1.078 ns  +0.159 ns  +2.631 ns  +0.099 ns  585,596     21,783  55.7%
   7_grt      +1.141 ns  +0.182 ns  +2.800 ns  +0.100 ns  586,752     21,908  55.8%
   final      +1.241 ns  +0.120 ns  +2.884 ns  +0.057 ns  586,757     21,909  55.8%
   ========== ========== ========== ========== ========== =========== ======= ===========

Global routing ends with no overflow, the tightest gcell at 76% of what
detailed routing can fill, and the final layout has no antenna violation.
The total negative slack is zero at every checkpoint. The SRAM clock leads
of the final layout are given in the following table.

.. table:: SRAM clock lead, final layout, slow corner

   ===================================== ====== ======== ======== ========
   Macro                                 Flops  Minimum  Mean     Maximum
   ===================================== ====== ======== ======== ========
   u_unpacker.u_sram.g_macro.u_macro     139    0.554 ns 0.599 ns 0.622 ns
   u_fir.u_sram.g_macro.u_macro          133    0.555 ns 0.588 ns 0.629 ns
   u_correction.u_sram.g_macro.u_macro   164    0.507 ns 0.532 ns 0.566 ns
   ===================================== ====== ======== ======== ========

The whole sign-off passes on the final layout (run ``eq_channel-signoff-2``),
with the figures of the following table. Sign-off reads one corner a session
in each of its modes, on its own extraction.

.. table:: Sign-off figures

   =============================== ============
   Figure                          Value
   =============================== ============
   utilisation_pct                 55.8
   cell_area_um2                   373,238
   placed_cells                    21,906
   setup slack, slow corner        +1.184 ns
   setup slack, fast corner        +2.954 ns
   hold slack, slow corner         +0.144 ns
   hold slack, fast corner         +0.041 ns
   clock_latency_ns (slow)         1.74
   clock_skew_ns                   0.32
   clock_slew_ps                   64
   port_skew_ns                    0.28
   power_mw                        24.8
   ir_drop_pct                     0.04
   router_violations               0
   =============================== ============

11 Abstract views
=================

The top reads the partition through the views of the following table, all
written from the final database into ``build/eq_channel/abstract``. Each
timing view is written in a session with only its own corner loaded, because
a session with several corners gives every view the slow clock-to-output.
The views are written without the port drivers of the constraints, which
would add a cell of one corner to every boundary arc. ``READY`` holds the
date once all views are there.

.. table:: Abstract views

   ======================= ===================================================
   File                    Content
   ======================= ===================================================
   eq_channel.lef          outline, pins and obstructions
   eq_channel_slow.lib     timing at 1.08 V, 125 C
   eq_channel_typ.lib      timing at 1.20 V, 25 C
   eq_channel_fast.lib     timing at 1.32 V, -40 C
   READY                   date of the views
   ======================= ===================================================

12 Flow
=======

The flow is one script a stage under ``flow/eq_channel``, with its settings
in ``settings.mk`` grouped by stage. Each stage writes a database and a DEF
to ``build/eq_channel`` and is redone only when the content of its inputs or
of its own settings changes. The stages are listed in the following table.

.. table:: Stages and targets

   ============ ================== ====================================================== ======================
   Checkpoint   Script             Work                                                   Target
   ============ ================== ====================================================== ======================
   1_floorplan  floorplan.tcl      outline, tracks, macros, cut rows, pins                floorplan-eq_channel
   2_scan       scan_swap.tcl      scan flop swap
   3_pdn        pdn.tcl            supply connections and grid
   4_gpl        place_global.tcl   global placement, chains, placement repair             gpl-eq_channel
   5_dpl        place_detail.tcl   detailed placement, timing at the slow corner          place-eq_channel
   6_cts        cts.tcl            tree, SRAM branches, port buffers, repair              cts-eq_channel
   7_grt        global_route.tcl   global routes, repair, antenna diodes                  grt-eq_channel
   8_route      route.tcl          fill, detailed routes, antenna rounds                  route-eq_channel
   9_eco        eco.tcl            router markers, repair on extracted values
   final/       final.tcl          database, DEF, netlists, SPEF, lead check              final-eq_channel
   final/       gds.py             GDS merge in KLayout                                   gds-eq_channel
   final/       extract_corner.tcl slow and fast SPEF from the final DEF                  spef-eq_channel
   abstract/    abstract.tcl       LEF and one timing view a corner                       abstract-eq_channel
   ============ ================== ====================================================== ======================

Detailed routing and the ECO run on 8 threads, every other stage on 4.
``make signoff-eq_channel`` runs the whole sign-off into
``build/signoff_eq_channel`` and ``make picture-eq_channel`` draws the figure
of Section 1.

A stage stops on a constraint that matches nothing, an unconstrained or
unclocked endpoint after stitching, a macro that is not fixed, lies outside
the core, is off the manufacturing grid or overlaps another, an unconnected
supply pin or grid shape, and an SRAM clock lead outside its window.
``make check-floorplan-eq_channel`` holds the global placement to Sections 2
to 6 and then checks that damaged copies of it (a mirrored west strip, a pin
on the west edge and a cut chain) fail. ``make check-eq_channel`` does the
same for the detailed placement, where no cell may stand in a keep-out.
