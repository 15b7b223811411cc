.. ============================================================================
.. signoff-20.rst
.. Whole sign-off runs of the release 2.0 layouts
.. ============================================================================

=====================================================
Run signoff-20: whole sign-off runs of release 2.0
=====================================================

Both levels of release 2.0 (run ``closure-20``) were signed off in whole
runs with ``--record`` and the PDK's extra DRC rules, the partition first
(``make signoff-eq_channel SIGNOFF_ARGS="--record -j 6"``) and the top on
its views and report (``make signoff-urial_eq``, the same flags). Both gave
``SIGNOFF PASS``; the figures went to ``runs/signoff.csv``.

::

   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 750 s       (partition)
   PASS  drc          3 of 3 items passed, 1326 s      (top)

.. table:: Figures against release 1.3

   ================================ ================ ================ ================ ================
   Figure                           1.3 partition    2.0 partition    1.3 top          2.0 top
   ================================ ================ ================ ================ ================
   setup, slow corner               +0.395 ns        +0.471 ns        +0.112 ns        +0.312 ns
   hold, worst corner               +0.025 ns        +0.022 ns        +0.045 ns        +0.058 ns
   static drop at full load         0.035%           0.038%           0.581%           0.541%
   power over the full-load window  40.27 mW         39.40 mW         187.57 mW        183.25 mW
   placed cells                     22,356           22,234           18,686           18,414
   utilization (partition)          55.94%           55.95%           \-               \-
   ================================ ================ ================ ================ ================

The partition keeps all 32 spare groups at 55.950% (588,739 um2 of its
1,052,261 um2 core). The capture mode's setup at 50 ns is +26.352 ns
(partition) and +24.054 ns (top) at the slow corner, and its hold that of
the functional mode. The testbench's access figures, which the sign-off
command records from the bench's notes, are 200 ns for the ordinary worst
case and 260 ns after an APB reset.

Nothing failed. The runs do not time the two levels flat; run
``scripts-7`` does.
