.. ============================================================================
.. eq_channel-signoff-2.rst
.. Whole sign-off run of the final channel partition
.. ============================================================================

======================================
Run eq_channel-signoff-2: sign-off
======================================

1 Result
========

The whole sign-off passed on the final layout in 17 minutes, run with
``--record`` so that ``runs/signoff.csv`` holds its figures.

::

   PASS  structure    7 of 7 items passed, 19 s
   PASS  slack        63 of 63 items passed, 154 s
   PASS  routing      6 of 6 items passed, 446 s
   PASS  lvs          12 of 12 items passed, 606 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eq_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures of the run are given in the following table, against the first
run.

.. table:: Sign-off figures

   =============================== =============== ===============
   Figure                          signoff-1       signoff-2
   =============================== =============== ===============
   verdict                         FAIL            PASS
   utilisation_pct                 55.8            55.8
   placed_cells                    22,077          21,906
   setup_slack_ns (slow)           +1.135          +1.184
   hold_slack_ns (slow)            +0.246          +0.144
   hold_slack_ns (fast)            +0.083          +0.041
   clock_skew_ns                   0.41            0.32
   port_skew_ns                    0.36            0.28
   power_mw                        25.5            24.8
   router_violations               1               0
   =============================== =============== ===============

2 Changes since the first run
=============================

``test_mode`` is allowed as an unread input. The kit's via resistance and an
OpenROAD extraction replaced the 0.7 ns branch target and the SRAM hold guard
of the trial, and the hold margin into the SRAMs fell accordingly. The
Metal2 strip along the SRAM pin edges and the marker rounds of the ECO
cleared the router markers.

3 Not checked
=============

Sign-off tested the partition through the top's bench, in its four copies,
and its rtl check left 656 of 9,548 compare points to random cycles, in the
correction multipliers. Four mutants survive in control logic, and the
macros are black boxes in LVS. The drop is static with ideal supplies at the
TopMetal1 pins.
