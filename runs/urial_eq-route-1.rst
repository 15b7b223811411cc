.. ============================================================================
.. urial_eq-route-1.rst
.. Global route capacity and partition keep-outs of the top
.. ============================================================================

==================================
Run urial_eq-route-1: global route
==================================

1 Result
========

The top routes with no overflow, no router marker and no antenna violation
once Metal2 keeps back 0.3 of its tracks and the other layers 0.15 or less,
and once the top's signals are kept out of the partitions. Detailed routing
of about 25,000 cells then takes 16 s on eight threads.

2 Overflow under the output buffers
===================================

The first route used the adjustments that suit a crowded flat block (0.65 on
Metal2, 0.5 on Metal3, 0.15 above). The band is mostly long horizontal runs
between the scheduler, the merge and the partition pins, so halving Metal3
left too little horizontal capacity. The router did not stop on the overflow,
and the final congestion report read:

::

   Metal3          178624        104679           58.60%             2 /  0 / 613
   Metal5          310350        142640           45.96%             1 /  0 / 198
   Total           909803        356394           39.17%             3 /  3 / 922
   Tightest area (2016.0, 1540.8) (2044.8, 1569.6) um: 125% of what detailed routing can fill

The tightest area lies in the band under the two output buffers, where the
merge's 64-bit read and write buses meet the long runs to the east end.
Detailed routing was still started in that run, which the stage now
prevents. After the repair on global routes it routes the repaired
placement afresh, reads the total overflow from the router's congestion
table and stops before detailed routing unless it is zero. Counting the
entries of the congestion report instead stopped a clean route, because
the report also lists edges that are full but not over.

3 Partition keep-outs
=====================

The partition view obstructs its layers only up to 68 um below its north
edge, and global routing used that open strip for horizontal wires of the
scheduler's ``channel_data`` buses. The strip fills with the partition's own
routing, so each partition now carries obstructions on Metal2 to TopMetal1
over its whole outline but for the 2 um pin edge. In the final views the
strip is closed by the partition itself, and the keep-outs change nothing.

Note that the database box of a partition instance ends at its view's
obstructions, so the outline is taken from the master's size.

4 Figures
=========

The table below lists the global route of each try. Timing is the slow
corner's setup slack on global routes after repair. The first three rows use
the partition's placed views, whose clock pins have no latency, and the last
row uses its routed database.

.. table:: Global route by try

   ===================================== ============== ============== ==========
   Adjustments and keep-outs             Overflow       Edges over     Setup (ns)
                                         (tracks)       adjusted cap.
   ===================================== ============== ============== ==========
   0.65, 0.5, 0.15 above                 922            906            +0.52
   0.3, 0.15 above                       0              86             +0.41
   0.3, 0.05 on Metal3 and Metal5,       0              1              +0.34
   keep-outs
   the same, routed partition views      0              6              +0.43
   ===================================== ============== ============== ==========

The TopMetal1 pairs of the final grid (run ``urial_eq-signoff-1``) took
some vertical tracks, and a single track over on Metal2 or Metal3 then
stopped the stage twice. The final adjustments are 0.3 on Metal2, 0.05 on
Metal4, 0.15 on TopMetal1 and none on Metal3 and Metal5.

On the routed partition views the slow corner missed setup by 0.55 ns on
global routes before repair (11 endpoints), and the fast corner missed hold
by 0.08 ns (17 endpoints). Repair on the global routes left +0.43 ns and
+0.07 ns.

5 Extraction and ECO
====================

The first extraction used the platform's rules and reported no slew
violation, while sign-off's electrical check on the same layout found six
pins over the 1.0 ns limit:

::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst load_slew2011/A 1.272 ns (at most 1)

The platform's rules gave that pin 0.38 ns. Sign-off extracts with the
kit's rules and sets the kit's resistance per cut (20 ohm on Via1 to Via4),
so the extraction stage now does the same. The same check also listed 109
ports that met logic without a buffer, and placement now buffers every port.

An ECO that repaired slew with a 20% margin on the extracted layout added
buffers along the functional reset's fan-out and broke its recovery check
by 0.13 ns. The margin moved to the repair on global routes, ahead of timing
repair, and the ECO now mends only what the extraction still shows. The
table below gives the extracted slow-corner setup and fast-corner hold.

.. table:: Extracted timing by flow

   ========================================= ========== ========= ========= ===========
   Flow                                      Setup (ns) Hold (ns) Slew      ECO cells
   ========================================= ========== ========= ========= ===========
   platform rules, no port buffers           +0.317     +0.043    0 (6)     0
   kit's rules, slew margin in the ECO       -0.126     +0.100    0         55
   kit's rules, slew margin on global routes +0.261     +0.073    0         0
   the same, test ports buffered             +0.072     +0.075    0         95
   ========================================= ========== ========= ========= ===========

The figure in brackets is sign-off's count of the same layout. In the last
row the extraction before the ECO had two setup endpoints under the 0.05 ns
margin and one slew violation, which the ECO mended with 95 cells.

6 Not checked
=============

The congestion map was read from the report's coordinates, not from a
picture. Timing is judged on nominal extraction at both corners, where
sign-off extracts the slow corner with maximum and the fast corner with
minimum parasitics.
