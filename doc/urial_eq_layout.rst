.. ============================================================================
.. urial_eq_layout.rst
.. Layout of the top in release 3.0
.. ============================================================================

=========================
Urial-EQ top level layout
=========================

1 Design
========

The top ``urial_eq`` holds the four copies of the channel partition in a row
along the south edge and its own logic in a band above them. The scheduler
sits at the west end by the input stream pins, the merge and its two output
buffers at the east end by the output stream pins, and the registers and
BIST controller in the middle under their pins on the north edge. Signals
route on Metal2 to TopMetal1, and the supply enters on TopMetal2.

This document describes the layout of release 3.0, the 160 MHz grade,
whose core clock is 6.25 ns. It was laid out from the retimed RTL on the
floorplan and spare group grid of release 2.0, on the final views of the
3.0 partition, which is two rows taller (run ``closure-30``), and signed
off in a whole run (run ``signoff-30``). Against the 2.0 layout, each
partition's clock pin is balanced through a chain of one or two cells
chosen on extracted wires (Section 3.2), the output buffers' leads are
trimmed toward the upper half of their window (Section 3.3), and the ECO
repairs hold on the core clock's inputs with a margin (Section 4.1).

.. figure:: urial_eq_layout.png

   Routed top, north up, supply straps hidden.

2 Outline
=========

Each partition origin lies on a multiple of 3.36 um in x and of the row
height (3.78 um) in y, so that the partition pins land on the top's tracks.
The die follows from the partition LEF, whose size is read when the
floorplan is made:

    width  = 2 x 20.16 + 3 x 840.00 + 800.16 = 3,360.48 um

    height = 22.68 + 1,338.12 + 300 + 20, rounded up to 3.78 um = 1,682.10 um

The partition pitch is 840.00 um, which leaves channels of 39.84 um (run
``scripts-8``). The top is 7.56 um taller than in release 2.0, as the
partition is. The band above the partitions is 301.30 um high, and its
first row stands 10 um above the partitions' pin edge, so that wires can
run along the edge to the pins. The two output buffers stand unrotated at
the north-east of the band with a keep-out of 20 um, so that their pins on
the south edge face the merge logic below them. The channel register of the
scheduler and the near stage of the merge of each channel are fenced into a
strip 20 um high above their partition.

The ports are placed in the groups of the following table. The position of
every pin is listed in the integration notes, Section 3.1.

.. table:: Port groups of urial_eq

   ============ ======================================== ====== ======== ========================
   Group        Ports                                    Edge   Layer    Span along the edge
   ============ ======================================== ====== ======== ========================
   stream in    ``s_axis_*``                             west   Metal3   beside the band
   stream out   ``m_axis_*``                             east   Metal3   beside the band
   apb          ``apb_p*``                               north  Metal4   0.28 to 0.41 of the edge
   test         ``test_mode``, ``scan_*``, ``mbist_*``   north  Metal4   0.42 to 0.48 of the edge
   clock        ``core_clk``, ``core_rst_n``,            north  Metal4   0.49 to 0.51 of the edge
                ``apb_clk``, ``apb_rst_n``
   ============ ======================================== ====== ======== ========================

3 Clock trees
=============

3.1 Trees
---------

Both trees are built with buffers of drive 2 to 16, an ``sg13g2_buf_16`` at
the root and at most eight loads a net, the Liberty fanout limit, with
150 ps of skew at most. A gated clock that the tree builder leaves
unbuffered gets an ``sg13g2_buf_4`` of its own. Port budgets are set after
the tree, from the mean clock arrival at the registers, so the constraints
are read again once the tree is built.

3.2 Balance at the partition pins
---------------------------------

The tree builder balances a partition clock pin on the latest path that the
partition's timing view gives, which would clock most of its flops before
the top's registers. The tree is therefore balanced against the mean clock
arrival of each partition's flops, which the partition ships with its
views (the channel partition layout, Section 8). The mean arrival at each
partition's flops, flat across the hierarchy, must lie within 0.1 ns of
the mean arrival at the top's registers at the slow and at the fast corner
(specification, Section 14.2).

Each partition pin is driven by an ``sg13g2_buf_16``, the master with which
the partition measured its mean. After the tree is built, the driver is fed
from a tap of the tree within 400 um, through one delay cell or none, and
the tap and cell are chosen so that the larger of the slow and fast
differences is smallest. The differences are reckoned at the partition pin
with the partition's late mean at the slow corner and its early mean at the
fast one, against the top's registers alike, and are scaled back by the
derates of the constraints (1.05 late, 0.95 early) to midway figures. The
delay cells tried are ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4``
and the three ``sg13g2_dlygate4sd`` cells. A delay cell alone can not serve
both corners, because the partition's own tree slows less at the fast
corner than the top's, while a later tap adds delay with the ratio of the
top's tree. A tap at the root, about 1,000 um away, was reckoned 0.14 ns
later than its routed wire gave, so taps are taken within 400 um (run
``closure-20``).

One delay cell steps the arrival by up to 0.3 ns at the slow corner, and
the tap and cell chosen on placement estimates can land far from their
extracted figure. In the trial of run ``speed-2`` that left ``u_chan2``
0.160 ns early, over the limit. Each ECO round therefore chooses the delay
again on extracted wires, on the tap that the tree stage chose, from no
cell, one cell or a chain of two cells of the list. On the 3.0 layout at
``u_chan0`` one cell gave -0.010 ns (``buf_1``) or +0.098 ns
(``dlygate4sd1_1``) at the slow corner, where two ``buf_2`` gave +0.032 ns
(run ``closure-30``, ``build/urial_eq/logs/8_eco.log``).

The chains of the final layout and the flat means are given in the
following table. The chains are those of the last ECO round (run
``closure-30``, ``build/urial_eq/reports/8_eco_2_summary.txt``) and the
means are those of the flat timing script (run ``scripts-8``), midway
between early and late arrival, partition less top.

.. table:: Partition clock pins, mode func

   ========== ============================== ============ ============
   Partition  Delay chain                    Slow (ns)    Fast (ns)
   ========== ============================== ============ ============
   u_chan0    sg13g2_buf_2 + sg13g2_buf_2    +0.043       -0.030
   u_chan1    sg13g2_buf_2 + sg13g2_buf_2    +0.035       -0.035
   u_chan2    sg13g2_buf_4 + sg13g2_buf_4    +0.023       -0.029
   u_chan3    sg13g2_buf_2 + sg13g2_buf_2    +0.043       -0.024
   ========== ============================== ============ ============

The top's registers have a mean of 2.945 ns at the slow corner and
1.268 ns at the fast one (run ``scripts-8``). Every partition lies within
0.043 ns of them at the slow corner and 0.035 ns at the fast one.

3.3 Output buffer branches
--------------------------

The two output buffers are taken off the tree while it is built. Each then
gets a branch buffer of its own below its clock pin, fed from the tap of
the tree that brings its clock closest to the target, up to 30 taps within
1,500 um tried until one lands within 0.02 ns. The branch buffer is then
sized from drive 2 to 16. The target puts the clock 0.78 ns ahead of the
mean of the flops that capture its read data. That is longer than the
0.6 ns that the specification derives, because placement estimates put the
lead up to 0.15 ns above its extracted value. The first ECO round then puts
one cell at the clock pins of each buffer where that centres the lead in
the upper half of the window, 0.6 to 0.76 ns, better than none, because at
6.25 ns the buffers' read paths keep margin only there. A choice whose
greatest lead lies within 0.03 ns of 0.76 ns ranks below every other,
because routing the new cell can lengthen the lead a little: a ``buf_1``
reckoned at 0.658 to 0.780 ns read 0.774 ns on the final extraction and
failed the lead check (run ``closure-30``). The cells tried are
``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and the three
``sg13g2_dlygate4sd`` cells. The lead is checked against every facing
flop, those that capture the buffer's read data and those that launch into
its inputs.

The leads of the final layout at the slow corner are given in the following
table. The estimates come from the clock tree stage
(``build/urial_eq/reports/cts_branches.txt``), the cells from the first
ECO round (run ``closure-30``) and the final leads from ``make
check-lead-urial_eq`` on the slow-corner SPEF (run ``scripts-8``). The
final leads span 0.476 to 0.636 ns. Release 2.0 gave 0.494 to 0.689 ns
(run ``scripts-7``).

.. table:: Output buffer clock lead, slow corner

   ============================================== ====================== ========= ======== ======== ========
   Buffer                                         Cell at the clock pins Estimate  Minimum  Mean     Maximum
   ============================================== ====================== ========= ======== ======== ========
   ``u_merge.g_bank[0].u_buffer.g_macro.u_macro`` sg13g2_dlygate4sd1_1   0.762 ns  0.521 ns 0.589 ns 0.636 ns
   ``u_merge.g_bank[1].u_buffer.g_macro.u_macro`` sg13g2_dlygate4sd1_1   0.774 ns  0.476 ns 0.550 ns 0.630 ns
   ============================================== ====================== ========= ======== ======== ========

No cell kept either buffer's leads between 0.6 ns and the guard. The cells
whose least lead came near 0.6 ns reached 0.75 ns at the greatest, so the
leads lie in the window but partly below the aim of 0.6 ns. The read paths
keep +0.632 and +0.603 ns flat (run ``speed-30``). Each buffer faces 436
flops. The check fails if any of them lies outside
the window, and its self-test hangs each buffer's clock on a leaf net and
must then fail on both.

4 Timing repair
===============

4.1 Margins
-----------

The tree and every later stage are timed with propagated clocks at the slow
and fast corners together. The margins used by timing repair are listed in
the following table.

.. table:: Repair margins

   ================================================= ============
   Margin                                            Value
   ================================================= ============
   setup, after the tree and on global routes        0.10 ns
   setup, ECO on the extracted corners               0.30 ns
   hold, after the tree and on global routes         0.03 ns
   hold, ECO on the extracted corners                0 ns
   hold, ECO, inputs on the core clock               0.10 ns
   extra hold uncertainty at the output buffer       0.10 ns
   clock pins
   hold kept by an output delay cell made smaller    0.10 ns
   slew, everywhere                                  20%
   ================================================= ============

The ECO times each corner on the routed DEF extracted with the PDK's rules
and resistance per cut, as sign-off does, with the capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one. The setup and slew margins
of the ECO were widened after a merge path and two slew buffers that met
narrower ones missed at sign-off. The shift paths get their own hold repair
after the tree with ``scan_en`` and ``test_mode`` free, and the ECO repairs
the hold of the capture paths from ``scan_en``.

The ECO repairs the hold of the inputs timed against the core clock
(``s_axis_*`` and ``m_axis_tready``) against a minimum input delay 0.1 ns
earlier than the constraints give, and sets it back after the repair.
Timed flat, the register nearest the mean arrival, from which the port
budgets count, can lie in a partition, whose early arrival ran 0.09 ns
ahead of the top's own reference. Without the margin the flat hold missed
by 0.026 ns from ``s_axis_tdata`` into the scheduler's input register (run
``closure-30``).

Each partition's reset pins (``core_rst_n``, ``func_rst_n``) get a net of
their own from the reset synchronizers through an ``sg13g2_buf_16``, apart
from the buffer tree of the band's flops, so that the far partitions are
reached within the period.

4.2 ECO rounds
--------------

The ECO stage runs twice. The first round (``8_eco``) starts from the routed
database and its extracted corners, and the second (``8_eco_2``) from the
first round's database, extracted again, because a round times the
buffers that it adds without wires until they are routed. In the first
layout of release 2.0 the single round reckoned +0.302 ns of setup, where
the flat run read +0.087 ns and the top's own sign-off timing +0.089 ns,
because of a chain of ``buf_1`` and ``buf_2`` slew buffers on 0.1 to
0.16 pF (run ``closure-20``).

Each round does the following in turn. It chooses the delay chain at each
partition pin again (Section 3.2). It makes the output port buffers that
hold repair on global routes had turned into delay cells smaller while
their hold slack stays above 0.1 ns, because their delay counts against the
output budget. It repairs slew, setup and hold with the margins of Section
4.1, and the first round adds the cells at the output buffer clock pins
(Section 3.3). The edits are placed with every standing cell locked, diodes
go in on their global routes with a ratio margin of 40%, and the edits are
routed and given antenna repair with a margin of 25%.

The flat figures of the following table show what the rounds gave on the
release 2.0 layout (run ``closure-20``, setup at the slow corner and hold at
the fast one).

.. table:: Flat timing by ECO rounds

   ======================================= ========= =========
   Flow                                    Setup     Hold
   ======================================= ========= =========
   one ECO round                           +0.087 ns +0.010 ns
   two ECO rounds                          +0.312 ns +0.010 ns
   ======================================= ========= =========

On the 3.0 layout the first round added 385 cells and the second 81, and
neither left an antenna violation (run ``closure-30``,
``build/urial_eq/reports/8_eco_summary.txt`` and ``8_eco_2_summary.txt``).
The flat run reads +0.287 ns of setup at the slow corner and +0.027 ns of
hold at the fast one (run ``scripts-8``). Flat hold is met with the hold
uncertainty of the specification alone, 50 ps, and the flat setup with the
port budgets as the constraints set them.

5 Scan and spare groups
=======================

The top stitches its own flops into four chains by location, three on
``core_clk`` (chains 16 to 18) and one on ``apb_clk`` (chain 19), and joins
the chains of the partitions to the scan ports, chain c of partition p on
``scan_in[4p + c]`` and ``scan_out[4p + c]``.

The top carries 16 spare groups for a metal-only ECO, four beside the
registers of each of ``u_regs``, ``u_scheduler`` and ``u_merge`` and four
spread along the band, with the cells of the partition's groups. Each
flop's clock is the port clock of its nearest register's domain. Each
spare flop takes the reset that most registers of its domain take after
the test-mode bypass, the functional reset on ``core_clk`` and the APB reset
on ``apb_clk``, its scan enable from ``scan_en``, and stands in the chain of
its clock just ahead of the nearest register of that clock (run
``scan-1``). The repair after placement buffers the new loads.

.. figure:: urial_eq_spares.png
   :width: 480

   Spare groups of the 3.0 top, from its final DEF (make spare-maps, run
   signoff-30).

The chains of the top in the 3.0 final layout are given in the following
table (run ``scan-2``), with the flops and spare flops of release 2.0 (run
``scripts-7``) in the last column. The top's core chains gain the seven
flops of the registered merge grant.

.. table:: Chains of the top

   ====== ========= ====== ============ ============
   Chain  Clock     Flops  Spare flops  Release 2.0
   ====== ========= ====== ============ ============
   16     core_clk  1,306  4            1,304, 4
   17     core_clk  1,306  4            1,305, 5
   18     core_clk  1,305  4            1,302, 4
   19     apb_clk   280    4            279, 3
   ====== ========= ====== ============ ============

6 Routing
=========

Global routing keeps back 0.3 of the Metal2 tracks for pin access, 0.15 on
TopMetal1 and 0.05 on Metal4, and none on the horizontal Metal3 and Metal5.
Top signals are kept out of the partitions except for a 2 um strip at their
pin edge. Detailed routing starts only from a global route with no overflow
and with setup at the slow corner no worse than -0.1 ns.

An antenna diode (``sg13g2_antennanp``) stands beside every partition input
and beside every gate that a partition drives, 1,134 in the 3.0 layout (run
``closure-30``, ``build/urial_eq/reports/cts_cells.txt``). Sign-off does
not see the part of these nets inside a partition, and the stricter check
of Section 10 read ratios near the rule at the partition pins without them
(run ``urial_eq-antenna-1``). The router's own antenna repair inserts diodes
on the global routes with a ratio margin of 40% and repairs the detailed
routes with 25%, whatever its check without margin says. The margin on
global routes is the wider, because they read lower ratios than the
detailed routes, and only there can a diode go in. Fill uses plain fill
cells only.

7 Power grid and feed points
============================

Metal1 rails, Metal5 straps between the rails and TopMetal1 straps form the
band's grid. The Metal5 straps are 2.2 um wide on a 37.8 um pitch, midway
between two rails. TopMetal2 straps of 10 um on a 40 um pitch cross the
whole die and join every partition's TopMetal1 supply pins. The output
buffers' Metal4 supply pins are crossed by Metal5 straps of their own on a
20 um pitch, which reach the band's TopMetal1 straps.

The partitions join TopMetal2 only at their own pins, so the band's current
climbs from the feed points through TopMetal1 straps in the channels. The
band's TopMetal1 straps are pairs (VSS west, VDD east) of 4 um with 4 um
between them, ten to a partition pitch:

    pitch = 840.00 / 10 = 84.00 um

placed half a pitch from the middle of each channel, so that none stands in
a channel. Each channel holds one pair of its own instead, of 12 um straps
with 4 um between them, which leaves

    (39.84 - 2 x 12 - 4) / 2 = 5.92 um

to the partition on either side. The rails join TopMetal1 through via
stacks two cuts wide, which leave the Metal2 to Metal4 tracks beside them
free.

Each rail is fed at five points on its TopMetal2 strap nearest the middle
of the partition row, spread evenly over the row's width, as listed below.

.. table:: Feed points on TopMetal2 (um)

   ===== ========== ========== ========== ========== ==========
   Net   Point 1    Point 2    Point 3    Point 4    Point 5
   ===== ========== ========== ========== ========== ==========
   VDD   352.175    1,016.210  1,680.240  2,344.270  3,008.305
   VSS   352.175    1,016.210  1,680.240  2,344.270  3,008.305
   ===== ========== ========== ========== ========== ==========

The points lie at y = 692.680 um on VDD and y = 672.680 um on VSS. The
current that each point carries is listed in the integration notes, Section
4.1.

The top's static drop at full load must stay within 0.72%, a tenth of its
share of 0.8% kept in hand. The 3.0 layout drops 0.684% on VDD and 0.667%
on VSS, both at cells in the band above ``u_chan2``, at 204.90 mW (runs
``signoff-30`` and ``power-30``). It keeps 0.036 points to the limit, the
narrowest margin of the release. The 2.0 layout dropped 0.537% and 0.541%
at 183.25 mW (run ``signoff-20``). The map below shows the drop of 3.0.

.. figure:: urial_eq_drop_map.png
   :width: 480

   Static drop of the 3.0 top at full load, typical corner, from the drop
   analysis of run ``signoff-30`` (``make drop-map``, run ``power-30``).

8 Build
=======

The stages are make targets, as the following table shows. A stage runs
again only when the content of its inputs or settings changes. Routing and
ECO stages use eight threads and the others the thread count given to
make.

.. table:: Make targets of the top

   ============================ ========================================================
   Target                       Result
   ============================ ========================================================
   ``place-urial_eq``           placed database ``5_dpl``, spare groups in the chains
   ``cts-urial_eq``             clock trees, partition pin balance, output buffer
                                branches, repair at both corners, diodes (``6_cts``)
   ``route-urial_eq``           global and detailed routing (``7_route``)
   ``final-urial_eq``           two ECO rounds (``8_eco``, ``8_eco_2``), fill, final
                                database, DEF, netlist and SPEF
   ``gds-urial_eq``             GDS with the partition's GDS and the PDK's cells
   ``spef-urial_eq``            slow and fast SPEF from the final DEF, capacitance
                                scaled by 1.12 and 0.88 as sign-off scales it
   ``signoff-urial_eq``         whole sign-off, after the partition's own run
   ``check-lead-urial_eq``      output buffer clock lead on the slow-corner SPEF
   ``check-antenna-urial_eq``   stricter copy of the PDK's antenna deck on the GDS
   ``picture-urial_eq``         placement and layout pictures
   ============================ ========================================================

The partition's final views in ``build/eq_channel/abstract``, the flop mean
files included, replace the top's own views once the partition marks them
ready.

9 Results
=========

The routed top on the partition's final views passes the whole sign-off
at 6.25 ns with ``--record`` and the PDK's extra DRC rules (run
``signoff-30``). The slow and fast views of the partition are timed on its
own slow and fast parasitics. The figures are given in the following
table, from the top's sign-off report
(``build/signoff_urial_eq/report.json``) and from the flow's reports
``final_utilization.txt`` and ``route_summary.txt`` in
``build/urial_eq/reports`` of the same build. The figures of release 2.0 at
7.142 ns stand beside them (runs ``signoff-20``, ``release-2.0`` and
``scripts-7``).

.. table:: Routed top

   ======================================== =================== =================== ============
   Figure                                   3.0                 2.0                 Run (3.0)
   ======================================== =================== =================== ============
   standard cells, fill left out            18,569              18,414              signoff-30
   band utilization, fill left out          58.2%               58.2%               signoff-30
   setup WNS, slow corner                   +0.299 ns           +0.312 ns           signoff-30
   hold WNS, fast corner                    +0.088 ns           +0.058 ns           signoff-30
   capture setup WNS, slow corner           +23.459 ns          +24.054 ns          signoff-30
   clock latency (slow corner), skew        2.94 ns, 0.189 ns   2.95 ns, 0.230 ns   signoff-30
   global route overflow                    0                   0                   signoff-30
   router markers, antenna violations       0, 0                0, 0                signoff-30
   static drop, VDD and VSS                 0.684%, 0.667%      0.537%, 0.541%      signoff-30
   power at full load                       204.90 mW           183.25 mW           signoff-30
   flat setup (slow) and hold (fast)        +0.287, +0.027 ns   +0.312, +0.010 ns   scripts-8
   ======================================== =================== =================== ============

The power is taken over the steady full-load window of the testbench's
workload run, in which all four channels stream. The top's drop keeps
0.036 points to its limit of 0.72%, and the output buffers' leads lie
partly below the aim of 0.6 ns (Section 3.3). These are the narrowest
figures of the top.

10 Stricter antenna check
=========================

The PDK's antenna deck treats a net as protected when a diode or a driver
joins it on any layer, and sign-off does not see the nets that cross a
partition's edge. ``make check-antenna-urial_eq`` therefore runs a stricter
copy of the deck on the top's GDS, in which the partitions and SRAMs are
read flat. The copy is written from the PDK's ``antenna.drc`` into
``build/urial_eq`` by ``flow/urial_eq/antenna.py`` at run time and is not
kept in the repository. Its edits are listed in the following table.

.. table:: Edits of the stricter deck

   ============================================== ==========================================================
   Edit                                           Effect
   ============================================== ==========================================================
   diode flag held at 0                           every net is judged by the rules without a diode, Ant.b
                                                  (200) on metal and Ant.d (20) on vias
   diode layer in each layer's net evaluation     a layer's ratio is 0 where the net up to that layer holds
                                                  over 0.16 um\ :sup:`2` of diode or driver diffusion
   metal marker level read from ``report_ratio``  gates are marked from a metal ratio of 100
   rule folder set to the PDK's                   the rule values are the PDK's own
   ============================================== ==========================================================

The verdict follows the rule below. The metal rule is 200, and a tenth of
it is kept in hand, so a metal ratio over 180 fails.

.. table:: Verdict of the antenna check

   ================================================ ============
   Marker or condition                              Verdict
   ================================================ ============
   metal ratio (Ant.b) from 100 to 180              listed only
   metal ratio over 180                             fails
   any other marker (vias, poly, contacts, diodes)  fails
   deck stopped, report missing or incomplete       fails
   ================================================ ============

A report is incomplete when it lacks any rule of the deck. The target
prints the worst gates with their first marker, ratio and corner point, the
markers and gates at or over the rule and over the limit, and the worst
metal ratio. Its settings are given in the following table.

.. table:: Settings of the antenna check

   ========================== ================================= ============================
   Variable                   Meaning                           Default
   ========================== ================================= ============================
   ``URIAL_ANTENNA_GDS``      layout checked                    final top GDS
   ``URIAL_ANTENNA_OUT``      report folder                     ``build/urial_eq/antenna``
   ``URIAL_ANTENNA_LIMIT``    highest metal ratio that stands   180
   ``URIAL_ANTENNA_MARKED``   lowest metal ratio marked         100
   ========================== ================================= ============================

``make check-antenna-eq_channel`` runs the same deck and verdict on the
partition's GDS alone. The results on the 3.0 layouts are given in the
following table (run ``scripts-8``), with the figures of release 2.0
(runs ``scripts-7`` and ``release-2.0``).

.. table:: Stricter antenna check of the 3.0 layouts

   ===================================== ========== ============== ==============
   Figure                                urial_eq   eq_channel     2.0, top and
                                                                   partition
   ===================================== ========== ============== ==============
   gates at a metal ratio of 100 or more 420        186            443, 170
   markers at or over 200                0          0              0, 0
   markers over 180                      0          0              0, 0
   worst metal ratio                     140.6      139.3          147.3, 138.5
   ===================================== ========== ============== ==============

The worst gates of the top stand in the band above ``u_chan2`` (140.6,
first marked on Metal3). The next, at 139.3, is the worst gate of the
partition's own check, first marked on Metal4.
