.. ============================================================================
.. eq_channel-route-2.rst
.. Router markers at the SRAM pin edges of the channel partition
.. ============================================================================

=========================================
Run eq_channel-route-2: SRAM pin markers
=========================================

1 Result
========

With the kit's via resistance in the flow, detailed routing left five
Metal2 spacing markers, all in the 0.4 um beside an SRAM pin edge
(x = 121.34 um on the west macro, 678.62 um on the east ones), and the
first sign-off run failed routing and drc on the one among them that every
run had shown:

::

   violation type: Metal Spacing
           srcs: net:_00073_ net:net2352
           bbox = (121.3400, 809.8800) - (121.5400, 810.0800) on Layer Metal2

2 Cause
=======

Each marker lay between the exits of two neighbouring macro pins, for
example ``A_DOUT[23]`` and ``A_BM[23]`` of the correction SRAM, 0.25 um
apart, and ``A_ADDR[5]`` and ``A_BIST_ADDR[5]``. Where a pin misses the
Metal3 tracks (0.42 um pitch against pins 0.26 um tall), its exit runs east
on Metal2 to the first vertical track at 121.44 um and jogs there. Two such
neighbours jogged toward each other on that track and ended 0.20 um apart,
against 0.21 um. The keep-out beside the macro also held long vertical
Metal2 wires, since it has no cells, which left the exits few tracks.

3 Fix
=====

Global routing now cuts 90% of the Metal2 capacity over a strip 8 um to
either side of each pin edge, which brought the markers of the first route
from five to three. Rerouting the nets around each marker first, with wires
allowed off the tracks and vias inside the pins, cleared none of them. The
ECO stage now moves the cells of the two nets apart, those on the lower pin
two rows below the marker and the others two rows above, and routes the
changed nets again, so that the two exits turn away from each other. One
round cleared two of the three markers. The last one, between the exits of
``A_ADDR[5]`` and ``A_BIST_ADDR[5]`` of the correction SRAM in a field of
seven address pins within 3.3 um, stayed with the cells four rows apart and
cleared at six. The routing check of sign-off then passed (6 of 6 items).
The markers left after each step are given in the following table.

.. table:: Router markers by step

   ====================================== ========
   Step                                   Markers
   ====================================== ========
   first route, no strip                  5
   first route, Metal2 strip              3
   after antenna round and reroute        3
   ECO, cells two rows apart              1
   ECO, cells four rows apart             1
   ECO, cells six rows apart              0
   ====================================== ========
