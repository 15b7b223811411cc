.. ============================================================================
.. urial_eq_layout.rst
.. Floorplan, clock tree, routing and grid of the top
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

.. figure:: urial_eq_layout.png

   Routed top, north up, supply straps hidden.

2 Outline
=========

Each partition origin lies on a multiple of 3.36 um in x and of the row
height (3.78 um) in y, so that the partition pins land on the top's tracks.
The die follows from the partition LEF, whose size is read when the
floorplan is made:

    width  = 2 x 20.16 + 3 x 840.00 + 800.16 = 3,360.48 um

    height = 22.68 + 1,330.56 + 300 + 20, rounded up to 3.78 um = 1,674.54 um

The partition pitch is 840.00 um, which leaves channels of 39.84 um. The
band above the partitions is 301.30 um high, and its first row stands
10 um above the partitions' pin edge, so that wires can run along the edge
to the pins.

3 Clock trees
=============

Both trees are built with buffers of drive 2 to 16 and at most eight loads
a net, the Liberty fanout limit. The tree of ``core_clk`` is balanced
against the partitions' insertion delay, so a partition's clock pin is
reached about 1.8 ns before the top's registers. The two output buffers are
taken off the tree while it is built and then driven by a buffer of their
own from the tap whose arrival puts their clock pin 0.6 ns ahead of the
flops that capture their read data. On the final wires at the slow corner
that lead is 0.405 to 0.546 ns for the first buffer and 0.607 to 0.746 ns
for the second over every flop that faces them (``make check-lead-urial_eq``,
run ``urial_eq-signoff-3``), inside the 0.4 to 0.8 ns window of the
specification. The gated APB clock keeps its own buffer. Port budgets are set after the tree, from the mean clock arrival at
the registers.

The margins used by timing repair are listed in the following table.

.. table:: Repair margins

   ============================================== ============
   Margin                                         Value
   ============================================== ============
   setup, after the tree and on global routes     0.10 ns
   setup, ECO on the extracted layout             0.15 ns
   hold, everywhere                               0.03 ns
   extra hold uncertainty at the SRAM clock pins  0.10 ns
   slew, after the tree and on global routes      20%
   slew, ECO on the extracted layout              10%
   ============================================== ============

The ECO margins cover sign-off's slow-corner extraction, whose capacitance
is 1.12 times the nominal extraction of the flow. The flow extracts with the
PDK's rules and resistance per cut, as sign-off does.

Each partition's reset pins (``core_rst_n``, ``func_rst_n``) get a net of
their own from the reset synchronizers, apart from the buffer tree of the
band's flops, so that the far partitions are reached within the period.

4 Routing
=========

Global routing keeps back 0.3 of the Metal2 tracks for pin access, 0.15 on
TopMetal1 and 0.05 on Metal4, and none on the horizontal Metal3 and Metal5. Top signals are kept
out of the partitions except for a 2 um strip at their pin edge. Detailed
routing starts only from a global route with no overflow and with setup at
the slow corner no worse than -0.1 ns. An antenna diode
(``sg13g2_antennanp``) stands beside every partition input and beside every
gate that a partition drives. Without these diodes the stricter antenna
check of Section 8 reads ratios of up to 198 on the gates behind the
partition pins, and with them no more than 120 (run
``urial_eq-antenna-1``). Fill uses plain fill cells only.

5 Power grid and feed points
============================

Metal1 rails, Metal5 straps between the rails and TopMetal1 straps form the
band's grid. TopMetal2 straps of 10 um on a 40 um pitch cross the whole die
and join every partition's TopMetal1 supply pins. Each rail is fed at five
points on its TopMetal2 strap nearest the middle of the partition row,
spread evenly over the row's width, as listed below.

The partitions join TopMetal2 only at their own pins, so the band's current
climbs from the feed points through TopMetal1 straps in the channels. The
TopMetal1 straps are pairs (VSS west, VDD east) of 4 um with 4 um between
them, ten to a partition pitch:

    pitch = 840.00 / 10 = 84.00 um

which places one pair in the middle of each of the three channels, 13.9 um
from the partitions on either side. The rails join TopMetal1 through via
stacks two cuts wide, which leave the Metal2 to Metal4 tracks beside them
free.

.. table:: Feed points on TopMetal2 (um)

   ===== ========== ========== ========== ========== ==========
   Net   Point 1    Point 2    Point 3    Point 4    Point 5
   ===== ========== ========== ========== ========== ==========
   VDD   352.175    1,016.210  1,680.240  2,344.270  3,008.305
   VSS   352.175    1,016.210  1,680.240  2,344.270  3,008.305
   ===== ========== ========== ========== ========== ==========

The points lie at y = 692.680 um on VDD and y = 672.680 um on VSS.

6 Build
=======

The stages are make targets, as the following table shows. A stage runs
again only when the content of its inputs or settings changes. Routing
stages use eight threads and the others four.

.. table:: Make targets of the top

   ============================ ========================================================
   Target                       Result
   ============================ ========================================================
   ``place-urial_eq``           placed database ``5_dpl``
   ``cts-urial_eq``             clock trees, repair at both corners, diodes (``6_cts``)
   ``route-urial_eq``           global and detailed routing (``7_route``)
   ``final-urial_eq``           ECO, fill, final database, DEF, netlist and SPEF
   ``gds-urial_eq``             GDS with the partition's GDS and the PDK's cells
   ``signoff-urial_eq``         whole sign-off, after the partition's own run
   ``check-antenna-urial_eq``   stricter copy of the PDK's antenna deck on the GDS
   ``spef-urial_eq``            slow and fast SPEF from the final DEF, capacitance
                                scaled by 1.12 and 0.88 as sign-off scales it
   ``check-lead-urial_eq``      output buffer clock lead on the slow-corner SPEF
   ============================ ========================================================

The partition's final views in ``build/eq_channel/abstract`` replace the
top's own views once the partition marks them ready.

7 Results
=========

The routed top on the partition's final views passes the whole sign-off
with the figures below, setup at the slow corner and hold at the fast one
(run ``urial_eq-signoff-3``). The slow and fast views of the partition are
timed on its own slow and fast parasitics.

.. table:: Routed top

   ================================= ===================
   Figure                            Value
   ================================= ===================
   standard cells, fill left out     18,344
   band utilization                  56.8%
   setup WNS                         +0.408 ns
   hold WNS                          +0.100 ns
   clock skew, latency               0.291 ns, 2.88 ns
   global route overflow             0
   router markers, antenna faults    0, 0
   static drop, VDD and VSS          0.57%, 0.58%
   power at full load                120.4 mW
   ================================= ===================

8 Stricter antenna check
========================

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

The verdict follows the rule below. The metal rule is 200, and the
sign-off notes on the IHP kit (``signoff help closing``) accept a ratio of
up to 220 with this deck.

.. table:: Verdict of the antenna check

   ================================================ ============
   Marker or condition                              Verdict
   ================================================ ============
   metal ratio (Ant.b) from 100 to 200              listed only
   metal ratio from 200 to 220                      stands
   metal ratio over 220                             fails
   any other marker (vias, poly, contacts, diodes)  fails
   deck stopped, report missing or incomplete       fails
   ================================================ ============

A report is incomplete when it lacks any rule of the deck. The target
prints the worst gates with their ratio and corner, the markers and gates at
or over the rule and over 220, and the worst metal ratio. Its settings are
given in the following table.

.. table:: Settings of the antenna check

   ========================== ================================= ============================
   Variable                   Meaning                           Default
   ========================== ================================= ============================
   ``URIAL_ANTENNA_GDS``      layout checked                    final top GDS
   ``URIAL_ANTENNA_OUT``      report folder                     ``build/urial_eq/antenna``
   ``URIAL_ANTENNA_LIMIT``    highest metal ratio that stands   220
   ``URIAL_ANTENNA_MARKED``   lowest metal ratio marked         100
   ========================== ================================= ============================

The deck reads the whole top flat and takes about 14 minutes on four
threads. On the top rebuilt on the partition's corner-timed views, no gate
reaches the rule, as the table below shows (run ``urial_eq-antenna-1``).

.. table:: Stricter antenna check of the top

   ===================================== ========
   Figure                                Value
   ===================================== ========
   gates at a metal ratio of 100 or more 672
   markers at or over 200                0
   markers over 220                      0
   worst metal ratio                     199.8
   worst ratio near a partition pin edge 115.2
   ===================================== ========

The worst gate is the input of a buffer in the band whose net climbs to
Metal5 before it reaches its driver, so its 207 um Metal3 run reaches no
diffusion until Metal5 is made. The gates within 30 um of a partition's pin
edge stay at 115.2 or less with the diodes of Section 4.
