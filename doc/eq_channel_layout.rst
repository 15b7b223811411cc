.. ============================================================================
.. eq_channel_layout.rst
.. Layout of the channel partition in release 3.0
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

This document describes the layout of release 3.0, the 160 MHz grade,
whose core clock is 6.25 ns. The partition's RTL is that of release 2.0.
It was laid out on the floorplan and spare group grid of release 2.0, two
rows taller (run ``closure-30``), and signed off in a whole run (run
``signoff-30``). Against the 2.0 layout, the SRAM leads are aimed at the
upper half of their window and trimmed on extracted wires (Section 9),
both clears have a wider budget outside the partition (Section 10) and
the root gate's enable register is clocked through a delay cell
(Section 8).

.. figure:: eq_channel_layout.png

   Routed partition, north up.

2 Outline
=========

The die is 800.16 x 1,338.12 um. The core is inset by one site width
(2.40 um) at the sides and one row (3.78 um) at the top and bottom, which
gives 352 rows of 1,657 sites and a core of 795.36 x 1,330.56 um
(1,058,274 um2). The width is kept from the plan, so that the top's 40 um
channels between the four copies stay.

Utilization, spares included and fill left out, is held at 55.95% or less,
with all 32 spare groups of Section 7. The height is the least whole
number of rows at which the partition fits, after the area recovery of
Section 7. At 6.25 ns it needs 592,104 um2 of cells, spares and SRAM, with
213,519 um2 of that in the three macros, so the core must hold

    592,104 / 0.5595 = 1,058,274 um2

which is 1,330.56 um of core height at 795.36 um, or 352 rows. Releases 1.2
to 2.0 had 350 rows at 7.142 ns. In the trial outlines of run ``area-1``,
351 rows held 29 spare groups and 352 rows all 32. The final layout reaches
55.950% with all 32 groups (run ``signoff-30``), so the outline keeps no
area in hand, and the flow stops rather than take a group out.

3 Macros
========

The macros are found by master name and placed against the core edge, on the
row grid, as the following table lists. Rows are cut 20 um around each
macro, and the same keep-out is a placement blockage, so that no cell is
placed in it.

.. table:: SRAM strips

   ================= =================================== ====== =========== ===================
   Memory            Master                              Orient Corner      Size on die (um)
   ================= =================================== ====== =========== ===================
   correction        RM_IHPSG13_1P_256x64_c2_bm_bist     W      north-west  118.78 x 784.48
   segment buffer    RM_IHPSG13_1P_256x32_c2_bm_bist     E      north-east  118.78 x 416.64
   FIR coefficients  RM_IHPSG13_1P_256x48_c2_bm_bist     E      south-east  118.78 x 596.48
   ================= =================================== ====== =========== ===================

The east strips leave a gap of about 307 um between them, which the logic
fills. The logic column between the keep-outs of the west and east strips
is 518 um wide.

4 Pins
======

The port pins are placed on Metal4 along the north edge in the spans of the
following table, west to east. Each span lies inside the logic column, so no
port wire crosses a strip. The position of every pin is listed in the
integration notes, Section 3.2.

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
straps are the supply pins of the partition. The static drop of the
partition must stay within 0.8% of the supply at full-load power, and the
3.0 layout drops 0.054% at 43.66 mW (run ``signoff-30``).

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
* Every spare flop stands in a chain (Section 7).

The chains of the 3.0 final layout are given in the following table (run
``scan-2``), with the flops and spare flops of release 2.0 (run
``scripts-7``) in the last column. Each chain holds as many functional
flops as in release 2.0, and the lengths differ by the spare flops that
joined each chain.

.. table:: Chains of the final layout

   ======== ====== ============ ============
   Chain    Flops  Spare flops  Release 2.0
   ======== ====== ============ ============
   0        742    8            742, 8
   1        743    9            742, 8
   2        740    7            741, 8
   3        742    8            742, 8
   ======== ====== ============ ============

7 Spare groups
==============

The partition carries 32 spare groups for a metal-only ECO, one for each
150 x 150 um of logic between the SRAM strips. A group holds 15 cells
(183.3 um2), whose masters are listed in the integration notes, Section 10.
The groups are placed after the first global placement, spread evenly over
the logic between the strips with each strip's keep-out left out, and each
cell is put in free row space within 25 um of its group's point. Every gate
input and the flop's data input are tied low by ``sg13g2_tielo`` cells of
at most seven loads.

The spare flop is a clock sink of the root gate's output, so the tree of
Section 8 balances it like any other flop. It takes the reset that most
flops of its domain take (``func_rst_n``), its scan enable from
``scan_en``, and stands in the chain of its domain just ahead of the
nearest chained flop. Repair then runs again for the new reset and scan
enable loads, within the fanout limit of 8. With the flops in the chains,
logic that an ECO builds on a spare flop is reached by the scan capture
test (run ``scan-1``).

.. figure:: eq_channel_spares.png
   :width: 480

   Spare groups of the 3.0 partition, from its final DEF (make spare-maps, run
   signoff-30).

The area for the spares is recovered last, on the routed database after
antenna and hold repair. Tie cells of one kind within 30 um are merged up to
seven loads, and cells that keep 0.5 ns of setup slack at the slow corner
are downsized while every slew stays under 0.85 ns. The flow may take
whole spare groups out and close the chain around each spare flop that
leaves, down to a least count, which release 3.0 sets to all 32, so a
partition that does not fit stops the stage. In release 3.0 the merge
removed 233 tie cells and 766 cells were downsized, which reached
592,104.4 um2 against the target of 592,104.4 um2 with no group left out
(run ``closure-30``, ``build/eq_channel/reports/9_eco.area.txt``). Release
2.0 had downsized 923 cells at 7.142 ns.

8 Clock tree
============

The partition clock ``core_clk`` enters at the north edge and drives the
root clock gate (``u_clock_gate.u_gate``, sg13g2_slgcp_1) and its enable
register (``clock_enable``), which runs on the ungated clock. Every other
register, the clock gates of synthesis, the spare flops and the three SRAMs
are clocked behind the root gate. The tree is built with 8 sinks at most on
a net, the fanout limit of the kit, clocks included, and with 150 ps of skew
at most.

The tree builder clocks ``clock_enable`` from the root gate's input, ahead
of the flops behind the gate. Sign-off holds every register on a port path
within 0.5 ns of their mean, and at 6.25 ns the register stood 0.611 ns
ahead of the port registers' mean at the slow corner (run ``closure-30``).
The clock tree stage therefore puts one delay cell at its clock pin,
chosen from ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the three
``sg13g2_dlygate4sd`` cells as the one that brings it nearest the late
mean of the flops behind the gate on placement estimates. On the 3.0 layout
that is an ``sg13g2_dlygate4sd2_1``, which moves the register from
0.268 ns ahead of that mean to 0.030 ns after it, and sign-off reads a
port skew of 0.318 ns (run ``signoff-30``).

The top balances its tree against the mean clock arrival of the
partition's flops, which its timing views do not carry. That mean is
therefore written with the views, one corner a session, for every flop
behind the root gate with the SRAM clock pins and the enable register left
out (``eq_channel_CORNER_clock.txt``). It is measured with an
``sg13g2_buf_16`` driving the clock port, the master of the top's driver at
each partition pin, because the root gate's delay follows the slew at the
port. On the 2.0 layout at the slow corner the late mean of the 2,969 flops
was 1.773 ns after an ideal edge, 1.798 ns behind an ``sg13g2_buf_16`` and
1.891 ns behind an ``sg13g2_buf_2`` (run ``closure-20``). On the 3.0 layout
the top reads a late mean of 2.076 ns at the slow corner and an early mean
of 0.728 ns at the fast corner (run ``closure-30``), 0.28 and 0.07 ns later
than in release 2.0. Every figure of the files is listed in the
integration notes, Section 5.2.

9 SRAM clock lead
=================

The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off the gated
net before the tree is built. Each macro then gets a branch of its own from
the root gate, a chain of one to three buffers on a straight line toward its
clock pin, chosen so that the macro clock leads the flops that face it. The
facing flops are those that capture its read data and those that launch into
its inputs. Section 5 of the specification derives a lead of 0.6 ns and a
window of 0.4 to 0.8 ns, of which a tenth is kept in hand. At 6.25 ns the
read path keeps margin only at the upper half of the window, so release
3.0 aims the leads between 0.6 and 0.76 ns.

The lead is measured at the slow corner on the mean clock arrival of each
register, with placement estimates while the branches are chosen and on the
extracted layout afterwards. Both take the kit's via resistance (22 ohm a
contact, 20 ohm a via on Metal1 to Metal5, 4 and 2.2 ohm on the top vias),
as sign-off does. The following table gives the figures that the flow holds.

.. table:: SRAM clock lead at the slow corner

   ============================= ============ ==================================
   Quantity                      Value        Use
   ============================= ============ ==================================
   lead aimed at by the branch   0.68 ns      branch choice, mean of the flops
   aim of the trim               0.6-0.76 ns  every facing flop, extracted
   guard below the upper limit   0.03 ns      a trim within it ranks last
   window of the lead check      0.44-0.76 ns every facing flop of each SRAM
   branch candidates             1 to 3 cells sg13g2_buf_8 or sg13g2_buf_16
   trim candidates               1 cell       sg13g2_buf_4, _8 or _16, or none
   ============================= ============ ==================================

The branch is chosen on placement estimates, which put the lead up to
0.1 ns from its extracted value either way. On the first 3.0 layout the
FIR SRAM's lead came out at 0.742 to 0.796 ns (run ``closure-30``). The
ECO stage therefore measures each lead on the extracted wires and puts one
buffer at the macro's clock pins where that centres the lead in the aim of
0.6 to 0.76 ns better than none. A lead whose greatest value lies within
0.03 ns of 0.76 ns ranks below every other choice, because routing the new
cell can lengthen it a little: a trim to 0.678 to 0.766 ns read 0.767 ns
on the final stage. Only strong buffers are tried, because the two clock
pins load a weak cell heavily, and ``buf_1``, ``buf_2`` and the delay cells
took 0.2 to 0.6 ns off the lead.

The clock tree stage stops if a lead lies outside the window on placement
estimates, and the final stage stops if one lies outside it on the
extracted layout. ``make check-lead-eq_channel`` measures the lead on the final
database, extracted with the slow corner's capacitance (Section 10), and
fails if any facing flop lies outside the window. It then hangs each macro
clock on the leaf net of one of its capture flops and must fail on every
macro. ``CHANNEL_LEAD_DB`` names another database to check. The top's two
output buffers are held to the same window by ``make check-lead-urial_eq``,
and ``make check-scripts`` runs both checks.

The branches, trims and leads of the 3.0 layout are given in the following
table. The branches come from the clock tree stage, the trims from the ECO
(run ``closure-30``, ``build/eq_channel/logs/9_eco.log``) and the leads
from the lead check on the final layout (run ``scripts-8``). The leads span
0.596 to 0.682 ns. Release 2.0 gave 0.537 to 0.646 ns (run ``scripts-7``).

.. table:: SRAM clock lead of the final layout, slow corner

   ===================================== =============== ============= ====== ======== ======== ========
   Macro                                 Branch          Trim          Flops  Minimum  Mean     Maximum
   ===================================== =============== ============= ====== ======== ======== ========
   u_unpacker.u_sram.g_macro.u_macro     1 sg13g2_buf_8  sg13g2_buf_16 139    0.596 ns 0.640 ns 0.682 ns
   u_fir.u_sram.g_macro.u_macro          1 sg13g2_buf_8  sg13g2_buf_8  133    0.625 ns 0.653 ns 0.680 ns
   u_correction.u_sram.g_macro.u_macro   2 sg13g2_buf_16 none          164    0.633 ns 0.654 ns 0.674 ns
   ===================================== =============== ============= ====== ======== ======== ========

The read paths keep +0.655 to +0.775 ns at the slow corner, flat (run
``speed-30``).

10 Timing repair and extraction
===============================

The tree and every later stage are timed with propagated clocks at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners together, and the
constraints are read again once the tree is built, so that the port budgets
count from the tree's mean latency. Repair runs in the merged mode of the
constraints, in which ``test_mode`` and ``scan_en`` are left free, so that the
shift paths get hold repair too. Every input and output port is buffered
(sg13g2_buf_4) before repair. The margins are listed in the following
table.

.. table:: Repair margins

   =================================== ======== ==================================
   Margin                              Value    Stage
   =================================== ======== ==================================
   setup                               0.2 ns   clock tree
   setup, only where it is missed      0.05 ns  global route
   hold                                0.1 ns   clock tree, global route
   hold                                0.05 ns  ECO on extracted values
   setup kept by a downsized cell      0.5 ns   ECO, area for the spares
   =================================== ======== ==================================

The SRAMs need 0.90 to 1.08 ns of input hold at the slow corner, of which
the lead and the launching flop's clock-to-output cover most. Hold repair
pads the SRAM inputs for the rest, with the margin of 0.1 ns.

The clears ``core_rst_n`` and ``func_rst_n`` come from one synchronizer at
the top for all four partitions, up to 3 mm away. At 6.25 ns the core reset
reached the farthest partition pin 3.6 ns after the mean clock arrival, and
with the 40% of the period that the other ports have outside the flat
recovery failed by 0.017 ns (run ``closure-30``). The constraints give both
clears 60% of the period outside (3.75 ns), so the partition's repair
shortens its own reset tree to fit. Its recovery keeps +0.034 ns at
``clock_enable`` at the slow corner, and flat +0.357 ns (run ``speed-30``).
The same share of the tester's 50 ns period leaves the partition's
recovery in shift and capture at +17.534 ns.

After routing, the layout is timed on a SPEF that OpenROAD extracts from its
DEF with the kit's rules and via resistance, as sign-off does, because the
router's own extraction put the SRAM clocks early and showed hold misses
into the SRAMs that sign-off did not see (run ``eq_channel-final-1``). The
ECO stage repairs setup and hold on that extraction in up to two rounds,
and only where either misses at a corner. The 3.0 layout met both at both
corners on its first extraction, so no round ran (run ``closure-30``,
``build/eq_channel/logs/9_eco.log``).

The flow's extraction is nominal at both corners, while sign-off scales the
capacitance by 1.12 at the slow corner and 0.88 at the fast one, coupling
included, and keeps the resistance. ``make spef-eq_channel`` writes
``eq_channel_slow.spef`` and ``eq_channel_fast.spef`` beside the nominal
SPEF, extracted from the final DEF in the same way and scaled by those
factors. The slow and fast views of Section 13, the lead check and the
flat timing of both levels read them.

11 Routing
==========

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
and again after detailed routing, for up to three rounds. Once the area for
the spares is recovered, every net above the ratio less that margin gets a
metal bridge, which adds no cell. Fill cells (sg13g2_fill_1 to
sg13g2_fill_8) are placed before detailed routing. Decap cells are left
out, because they break Metal1 spacing on this kit.

The SRAM pins lie 0.5 to 0.9 um apart on Metal2 and are 0.26 um tall, so
many miss the Metal3 tracks (0.42 um) and leave on Metal2. The keep-out
beside a macro holds no cells, and global routing cuts 90% of the Metal2
capacity over a strip 8 um to either side of each pin edge, so that long
vertical wires keep clear of the pin exits.

The ECO stage works on the routed database. Where the router left a marker
between the exits of two neighbouring macro pins, it moves the cells of the
net on the lower pin below the marker and those of the other net above it,
two rows further each round for up to three rounds, and routes the changed
nets again (run ``eq_channel-route-2``). Markers that remain have their
nets taken out and routed again with 64 iterations. A last stage
(``9_markers``) repeats that without timing loaded, because with both
corners of the merged mode in the session the router once left a spacing
marker that the same nets routed clean without them. The stage stops on
any marker or antenna violation left.

The stricter antenna deck of the top (the top level layout, Section 10) is
also run on the partition's GDS alone by ``make check-antenna-eq_channel``,
with the same limit of 180 on the metal ratio. On the 3.0 layout its worst
ratio is 139.3, on 186 gates marked from a ratio of 100, with no marker
over 180 (run ``scripts-8``). Release 2.0 gave 138.5 (run ``scripts-7``).

12 Results
==========

The whole sign-off passes on the final layout at 6.25 ns with ``--record``
and the PDK's extra DRC rules (run ``signoff-30``), with the figures of the
following table, read from the partition's sign-off report
(``build/signoff_eq_channel/report.json``). Sign-off reads one corner a
session in each of its modes, on its own extraction, and its setup figure
includes recovery. The figures of release 2.0 at 7.142 ns stand beside
them (run ``signoff-20``, with those it does not record from run
``release-2.0``).

.. table:: Sign-off figures of the partition

   ==================================== ============= ============= ==============
   Figure                               3.0           2.0           Limit
   ==================================== ============= ============= ==============
   utilization, spares included         55.95%        55.95%        55.95%
   standard-cell area                   378,585 um2   375,220 um2
   placed cells                         22,377        22,234
   setup slack, slow corner             +0.036 ns     +0.471 ns     0
   setup slack, fast corner             +1.386 ns     +2.690 ns     0
   hold slack, slow corner              +0.146 ns     +0.140 ns     0
   hold slack, fast corner              +0.027 ns     +0.022 ns     0
   capture setup slack, slow corner     +17.536 ns    +26.352 ns    0
   clock latency, slow corner           1.98 ns       1.77 ns
   clock skew                           0.36 ns       0.29 ns
   port skew                            0.32 ns                     0.5 ns
   clock slew                           70 ps         63 ps
   power at full load                   43.66 mW      39.40 mW
   static drop at full load             0.054%        0.038%        0.8%
   router violations                    0             0             0
   ==================================== ============= ============= ==============

The setup figure at the slow corner is the core reset's recovery at
``clock_enable`` against the clears' budget of Section 10. The worst setup
of a data path is +0.410 ns, at the skew filter (run ``speed-30``). The
flow's own extraction of the final layout read +0.100 ns of setup at the
slow corner and +0.045 ns of hold at the fast one (run ``closure-30``,
``build/eq_channel/reports/9_final.corners.rpt``).

13 Abstract views
=================

The top reads the partition through the views of the following table, all
written from the final database into ``build/eq_channel/abstract``. Each
timing view is written in a session with only its own corner loaded,
because a session with several corners gives every view the slow
clock-to-output. The slow and fast views are timed on that corner's SPEF
and the typical view on the nominal one. The views are written without the
port drivers of the constraints, which would add a cell of one corner to
every boundary arc. ``READY`` holds the date once all views are there.

.. table:: Abstract views

   ============================= ===================================================
   File                          Content
   ============================= ===================================================
   eq_channel.lef                outline, pins and obstructions
   eq_channel_slow.lib           timing at 1.08 V, 125 C
   eq_channel_typ.lib            timing at 1.20 V, 25 C
   eq_channel_fast.lib           timing at 1.32 V, -40 C
   eq_channel_CORNER_clock.txt   mean clock arrival of the flops at each corner
   READY                         date of the views
   ============================= ===================================================

14 Flow
=======

The flow is one script a stage under ``flow/eq_channel``, with its settings
in ``settings.mk`` grouped by stage and the spare group settings in
``flow/spares.mk``. Each stage writes a database and a DEF to
``build/eq_channel`` and is redone only when the content of its inputs or
of its own settings changes. The stages are listed in the following table.

.. table:: Stages and targets

   ============ ================== ====================================================== ======================
   Checkpoint   Script             Work                                                   Target
   ============ ================== ====================================================== ======================
   1_floorplan  floorplan.tcl      outline, tracks, macros, cut rows, pins                floorplan-eq_channel
   2_scan       scan_swap.tcl      scan flop swap
   3_pdn        pdn.tcl            supply connections and grid
   4_gpl        place_global.tcl   global placement, chains, spare groups joined to the   gpl-eq_channel
                                   chains, placement repair
   5_dpl        place_detail.tcl   detailed placement, timing at the slow corner          place-eq_channel
   6_cts        cts.tcl            tree, SRAM branches, enable register delay cell, port  cts-eq_channel
                                   buffers, repair
   7_grt        global_route.tcl   global routes, repair, antenna diodes                  grt-eq_channel
   8_route      route.tcl          fill, detailed routes, antenna rounds                  route-eq_channel
   9_eco        eco.tcl            router markers, repair on extracted values, SRAM lead
                                   trims, area for the spares, antenna bridges
   9_markers    markers.tcl        last router markers routed again
   final/       final.tcl          database, DEF, netlists, SPEF, lead check              final-eq_channel
   final/       gds.py             GDS merge in KLayout                                   gds-eq_channel
   final/       extract_corner.tcl slow and fast SPEF from the final DEF                  spef-eq_channel
   abstract/    abstract.tcl       LEF, one timing view and flop mean a corner            abstract-eq_channel
   ============ ================== ====================================================== ======================

Detailed routing, the ECO and the marker stage run on 8 threads, every
other stage on the thread count given to make. ``make signoff-eq_channel``
runs the whole sign-off into ``build/signoff_eq_channel``, ``make
picture-eq_channel`` draws the figure of Section 1 and ``make spare-maps``
the figure of Section 7.

A stage stops on a constraint that matches nothing, an unconstrained or
unclocked endpoint after stitching, a scan flop on no chain or a chain that
does not reach its scan output, a macro that is not fixed, lies outside
the core, is off the manufacturing grid or overlaps another, an unconnected
supply pin or grid shape, and an SRAM clock lead outside its window.
``make check-floorplan-eq_channel`` holds the global placement to Sections 2
to 7 and then checks that damaged copies of it fail, among them a mirrored
west strip, a pin on the west edge, a cut chain, a spare flop with its
reset tied and a spare flop left out of its chain (17 copies, run
``scan-1``). ``make check-eq_channel`` does the same for the detailed
placement, where no cell may stand in a keep-out.
