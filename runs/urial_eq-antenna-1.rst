.. ============================================================================
.. urial_eq-antenna-1.rst
.. Stricter antenna check of the top and its partition diodes
.. ============================================================================

================================================
Run urial_eq-antenna-1: stricter antenna check
================================================

1 Result
========

The stricter copy of the PDK's antenna deck finds no gate at or over the
metal rule of 200 on the top's GDS, so the layout needs no fix. On the top
as it stands on 2026-12-20, rebuilt on the partition's corner-timed views,
``make check-antenna-urial_eq THREADS=4`` passes in 14 min with a worst
metal ratio of 199.8. The verdict ends as follows:

::

   gates marked 672, markers 3058
   at or over the rule's 200: 0 markers on 0 gates
   over the allowed 220: 0 markers on 0 gates
   worst metal ratio 199.8
   PASS antenna: no marker over the allowed ratio 220

No via, poly, contact or diode marker was found either.

2 Cause under test
==================

The PDK's deck finds a net protected when a diode or a driver joins it on
any layer. A gate inside a partition, fed by a top wire that reaches the
partition's Metal4 pin, can therefore carry the top's Metal2 and Metal3 runs
while the deck counts the top's driver. The stricter deck counts a layer's
ratio only while the net up to that layer holds no diffusion, and it reads
the partitions flat, so it judges exactly those nets.

The tree stage places a diode beside every partition input and beside every
gate that a partition drives. To see what these diodes carry, the top was
built once more from the same placement without them, by a scratch copy of
the flow without the diode step, in ``build/urial_eq/trial_nodiode``. The
router's own antenna check, which now reads the antenna values of the
partition's final views, passed that layout after adding 26 diodes and 3
layer jumps, and reported no violation on either layout.

3 Findings
==========

Without the partition diodes the gates within 30 um of a partition's pin
edge reach a ratio of 198.0, two under the rule, and hold the layout's
worst gate. With the diodes the same gates stay at 120.1 on the same
placement, and the worst ratios move to the band.

On the present top the worst gates are inputs whose net climbs to Metal4
or Metal5 before it reaches its driver. The worst (199.8) is the input of
``load_slew3083``, a ``sg13g2_buf_2`` near x = 3001 um, y = 1475 um. Its net
``_01729_`` runs 207 um on Metal3 from the gate and joins its driver
``_08211_`` (``sg13g2_inv_1``) only through Metal5, so the Metal3 run reaches
no diffusion until Metal5 is made. The next are scan flops of the scheduler
at 199.7 and 197.9.

4 Fix
=====

No layout change was made, since no marker reaches the rule. The partition
diodes stand, because without them the gates behind the partition pins come
within 1% of the rule.

5 Figures
=========

The table below gives the check on each layout. A gate counts as near a
pin edge when it lies inside a partition and within 30 um of its north
edge. All three layouts pass.

.. table:: Stricter antenna check by layout

   ================================== ========== ========== ========== ========== ==========
   Layout                             Gates at   Of them    Worst near Worst      Markers at
                                      100 or     near a pin a pin edge ratio      200 or
                                      more       edge                             more
   ================================== ========== ========== ========== ========== ==========
   first top, no partition diodes     1,000      188        198.0      198.0      0
   first top, partition diodes        713        24         120.1      196.8      0
   rebuilt top, partition diodes      672        24         115.2      199.8      0
   ================================== ========== ========== ========== ========== ==========

The first top was built with ``make gds-urial_eq THREADS=8`` once the
partition's final views were marked ready, and the rebuilt top after the
partition's slow and fast views were retimed on their corner parasitics. The
second row comes from the same deck with gates marked from a ratio of 20
(12,238 gates, worst inside a partition 139.5). The other rows come from the
target. The deck read 90.5 million polygons and took 14 to 17 minutes on
four threads.

6 Seen to fail
==============

The first bad input is a GDS of three gates of 0.1 um\ :sup:`2` under
Metal2 wires, at ratios of 300 and 210, and a third at 300 whose diode joins
only on Metal3. It was written by a scratch script with the top cell
``urial_eq`` and is kept as ``build/urial_eq/antenna_bad/urial_eq.gds``. The
results of each bad input are listed in the following table.

.. table:: Failure runs

   ==================================== ====================================================
   Input                                Output
   ==================================== ====================================================
   three-gate GDS                       ``FAIL antenna: 12 markers over the allowed ratio
                                        220``, on the two gates at 300
   three-gate GDS, the PDK's own deck   markers on the gates at 300 and 210, none on the
                                        gate whose diode joins on Metal3
   the top's report, limit 195          ``FAIL antenna: 54 markers over the allowed ratio
                                        195``
   a GDS file of text                   ``FAIL antenna: the deck stopped``
   no report                            ``FAIL antenna: no readable report or rules``
   a report cut short                   ``FAIL antenna: no readable report or rules``
   ==================================== ====================================================

The three-gate GDS fails with ``make check-antenna-urial_eq
URIAL_ANTENNA_GDS=build/urial_eq/antenna_bad/urial_eq.gds
URIAL_ANTENNA_OUT=build/urial_eq/antenna_bad``. The gate at 210 stands,
as the verdict's rule allows.

7 Not checked
=============

The partition's GDS was not checked on its own, though its gates are in the
top's flat layout. The layout without partition diodes was built on the
first views only and was not signed off. The worst gate lies 0.2 under the
rule, so a later route can put gates between 200 and 220, which stand by the
verdict's rule. The router's antenna model was not compared with the deck
net by net.
