.. ============================================================================
.. eq_channel-signoff-1.rst
.. First whole sign-off run of the channel partition
.. ============================================================================

======================================
Run eq_channel-signoff-1: sign-off
======================================

1 Result
========

The whole sign-off ran on the first routed partition in 17 minutes and failed
on four checks. The other 25 passed, among them equivalence, LVS, crossings,
antennas, the electrical limits and every slack item.

::

   FAIL  structure    5 of 6 items passed, 41 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  routing      5 of 6 items passed, 525 s
           fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: _00073_ and net2545 at 121.440 809.980 um
   FAIL  drc          3 of 4 items passed, 908 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (121.44, 809.98) in eq_channel
   ERROR record       0 of 1 items passed, 0 s

The following table gives the main figures of the run.

.. table:: Sign-off figures

   ========================= ==============
   Figure                    Value
   ========================= ==============
   utilisation_pct           55.8
   cell_area_um2             373,812
   placed_cells              22,077
   setup_slack_ns (slow)     +1.135
   hold_slack_ns (fast)      +0.083
   hold_slack_ns (slow)      +0.246
   clock_latency_ns (slow)   1.73
   clock_slew_ps             52.8
   port_skew_ns              0.36
   power_mw                  25.5
   ir_drop_pct               0.02
   router_violations         1
   ========================= ==============

2 Causes and fixes
==================

``test_mode`` is read nowhere in the partition, since its resets arrive
synchronized from the top, whose synchronizers the port bypasses. It is
listed under ``[[allow]]`` with that reason.

The routing and DRC items are one marker, between the wires of
``A_DOUT[23]`` and ``A_BM[23]`` of the correction SRAM. The two pins are
0.25 um apart, where the Metal3 track misses the pin, and the router left it
after every try. Run ``eq_channel-route-2`` gives the cause and the ECO that
cleared it.

The record item needs a row in ``runs/signoff.csv``, which is written with
``--record`` on the final layout.

3 Not checked
=============

The bench is the top's, and the partition was tested through its four copies
there. The rtl check left 653 of 9,539 compare points to random cycles, in the
correction multipliers.
