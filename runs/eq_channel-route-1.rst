.. ============================================================================
.. eq_channel-route-1.rst
.. First detailed routes of the channel partition
.. ============================================================================

======================================
Run eq_channel-route-1: first routes
======================================

1 Result
========

Global routing on the new outline closed after four rounds with no overflow,
the tightest gcell at 86% of what detailed routing can fill. Detailed routing
then left violations on the supply grid alone, in three tries.

.. table:: Detailed routing by grid setting

   ============================ ========================== =====================
   Metal5 straps                Markers left               Antenna nets
   ============================ ========================== =====================
   2.0 um, center at 10.0 um    743 spacing on Metal5      47
   2.0 um, center at 8.45 um    382 shorts on Metal5       0
   1.6 um, center at 9.45 um    1 spacing on Metal2        0
   ============================ ========================== =====================

2 Cause
=======

Every marker lay on VDD and VSS shapes, one at each crossing of a Metal5 strap
with a TopMetal1 strap of the other supply, for example:

::

   violation type: Short
           srcs: net:VDD net:VSS
           bbox = (58.2150, 33.9100) - (61.7850, 34.3300) on Layer Metal5

The core grid joins the Metal1 rails to TopMetal1 by via stacks, and each
stack has a 1.26 um TopVia1 pad on Metal5. The Metal5 straps form a grid of
their own, so the grid builder placed the stacks without regard to them. A
strap whose center was 10.0 or 8.45 um above the core edge covered a rail of
the other supply, and its stack then shorted or crowded the strap. The first
placement was never routed, so the fault had not shown.

3 Fix
=====

The strap centers were put halfway between two rails (9.45 um, which the
12-row pitch repeats) and the straps narrowed to 1.6 um, leaving 0.46 um to
each pad. The 47 antenna nets of the first try, mostly SRAM inputs on long
Metal3 runs (ratio 272 against 200), were cured by a global-route margin of
30% and a repair round after detailed routing.

The last marker sits between the pins ``A_DOUT[23]`` and ``A_BM[23]`` of the
correction SRAM, 0.25 um apart, where the Metal3 track misses the pin. The
ECO stage reroutes its two nets first, which did not clear it.
