.. ============================================================================
.. urial_eq-signoff-2.rst
.. Sign-off of the top after the input hold ECO
.. ============================================================================

=================================
Run urial_eq-signoff-2: sign-off
=================================

The whole sign-off of the top after the ECO of run ``urial_eq-flathold-2``,
on the partition of run ``eq_channel-signoff-2``, ends ``SIGNOFF PASS
urial_eq: 30 passed; not applicable: frozen, rebuilt, faults, record``. It
took 15 minutes 47 seconds and was run with ``--record``. The lines below are
from its report.

::

   PASS  slack        69 of 69 items passed, 152 s
   PASS  clocks       24 of 24 items passed, 280 s
   PASS  gatesim      22 of 22 items passed, 406 s
   PASS  power        4 of 4 items passed, 432 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          11 of 11 items passed, 887 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=120.69 period_ns=7.142 setup_slack_ns=0.32094 hold_slack_ns=0.097505

The slack check times the partitions by their Liberty views, not flat, and
the top's DRC runs the kit's main rules only, as at a release, because the
design has over 10,000 cells. Flat timing is the project's own script (run
``scripts-2``).
