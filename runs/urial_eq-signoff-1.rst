.. ============================================================================
.. urial_eq-signoff-1.rst
.. Sign-off of the routed top and the fixes it asked for
.. ============================================================================

================================
Run urial_eq-signoff-1: sign-off
================================

1 Result
========

The whole sign-off of the routed top on the partition's final views ends
``SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen, rebuilt, faults,
record``. It was run after the partition's own whole run had passed on its
present GDS, and took 14 min 23 s. The lines below are from its report.

::

   PASS  slack        69 of 69 items passed, 130 s
   PASS  clocks       24 of 24 items passed, 196 s
   PASS  ir           2 of 2 items passed, 646 s
   PASS  lvs          11 of 11 items passed, 798 s
   PASS  drc          3 of 3 items passed, 856 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=120.54 period_ns=7.142 setup_slack_ns=0.32688 hold_slack_ns=0.1011

The table below gives the flow's figures at each stage of the same build.
Stage slack is the flow's own, on placement estimates, global routes or
nominal extraction with the PDK's rules.

.. table:: Figures by stage

   ============== =========== =========== ========== ========== ======== ===========
   Stage          Setup slow  Setup fast  Hold slow  Hold fast  Cells    Utilization
   ============== =========== =========== ========== ========== ======== ===========
   placement      +0.80       n/a         -0.39      n/a        15,208   51.3%
   clock tree     +0.587      +2.106      +0.182     +0.047     17,146   55.8%
   global route   +0.520      +2.257      +0.232     +0.031     n/a      n/a
   routed         +0.596      +2.235      +0.184     +0.018     n/a      n/a
   ECO and fill   +0.612      +2.237      +0.197     +0.056     17,807   57.5%
   sign-off       +0.327      n/a         n/a        +0.101     17,807   n/a
   ============== =========== =========== ========== ========== ======== ===========

Placement is timed at the slow corner alone with ideal clocks. Global
routing ended with no overflow on either route, and detailed routing, on
eight threads in 18 s, with no marker and no antenna violation. The ECO
found nine slew violations on the extracted layout and added 20 cells.
Sign-off's setup figure is 0.29 ns below the flow's, because sign-off
extracts the slow corner with 1.12 times the nominal capacitance.

.. table:: Sign-off figures

   ================================ ===================
   Figure                           Value
   ================================ ===================
   setup WNS (slow), hold WNS       +0.327 ns, +0.101 ns
   clock skew, latency, slew        0.303 ns, 2.86 ns, 63 ps
   port skew                        0.140 ns
   static drop, VDD and VSS         0.58%, 0.58%
   power at full load               120.5 mW
   router violations                0
   wire length, vias                2.158 m, 181,571
   ================================ ===================

2 Port buffers and slew
=======================

The first partial sign-off of a routed top failed its electrical check on
six slew pins and 109 unbuffered ports. The slews came from long nets that
the platform's extraction rules read at a third of sign-off's value, and
were cured by extracting with the PDK's rules (run ``urial_eq-route-1``).
Placement now buffers every port. A later run failed on the ``test_mode``
net alone:

::

   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_chan3/test_mode 1.291 ns (at most 1)

Design-rule repair keeps every load on a port under case analysis, so each
repair of the flow now frees ``scan_en`` and ``test_mode`` for its duration.

3 Reset into the far partition
==============================

With sign-off's slow-corner extraction the functional reset missed setup at
the east partition:

::

   fail setup/func/slow_1p08V_125C: -0.057462 ns (at least 0),
        u_func_reset_sync.second_stage$_DFF_PN0_/Q to u_chan3/func_rst_n

The synchronizer drove the partitions and some 4,000 flops of the band
through one chain of 17 buffers, 3.8 ns long. Each partition reset pin now
gets a net of its own from the synchronizer, and the ECO keeps 0.15 ns of
setup in hand. The path then had +0.10 ns in the flow's extraction and
passed sign-off. In the final run the worst setup path is no longer the
reset but the scheduler's ``input_dest`` into the enables of its clock gates
(``clockgate$_292``, +0.327 ns).

4 Static drop
=============

The band is fed from points in the middle of the partition row, and the
partitions join TopMetal2 only at their own pins. The band's current climbed
through one TopMetal1 strap of 2.2 um a rail in the channels, and sign-off
read:

::

   fail drop/VDD: 1.8806 % (at most 0.8), 22.6 mV at clkbuf_leaf_171_core_clk (2954.38, 1386.77)
   fail drop/VSS: 1.1146 % (at most 0.8), 13.4 mV at load_slew1982 (303.183, 1405.85)

Almost all of the drop lay between the feed points and the band, 2 mV at
the partition row and 19 to 22 mV all over the band. The TopMetal1 straps
are now pairs of 4 um, ten to the partition pitch, so that a pair stands in
each channel. Pairs of 10 um overflowed global routing by 48 tracks on
Metal2 and Metal4 through their via stacks, and a strap within 8 um of a
partition got no vias below the band. Pairs of 4 um with via stacks two cuts
wide route clean.

.. table:: Static drop at full load (typical corner)

   ================================== ========= =========
   Grid                               VDD       VSS
   ================================== ========= =========
   2.2 um straps on 75.6 um           1.88%     1.11%
   4 um pairs on 84 um                0.58%     0.58%
   ================================== ========= =========

5 Not checked
=============

The leads of the output buffers' clock pins (0.59 ns) are measured on
placement estimates only. Flat timing through the partitions was not run,
so the top is timed by the partition's Liberty views as given. The
antennas at the partition pins were not checked with the stricter deck of
the PDK. Sign-off's drop figures apply with the five feed points as ideal
sources, and the drop inside the partitions is the partition's own.
