.. ============================================================================
.. urial_eq-flathold-2.rst
.. Input hold margin in the top's ECO
.. ============================================================================

==========================
Run urial_eq-flathold-2
==========================

The first attempt (run ``urial_eq-flathold-1``) gave the registers behind
the stream inputs hold margin in the tree's repair, which moved the top's
placement and opened two setup paths across the partition boundary that
only the flat run sees. This attempt leaves every stage before the ECO as
it was and sets the margin in the ECO, where cells that stand keep their
places.

The ECO finds the capture registers of every hold path from ``s_axis_*``
and ``scan_in*`` by timing paths, not by a walk through buffers, so
``s_axis_tvalid`` into ``u_scheduler.input_valid`` is included, and gives
each clock pin 0.3 ns of hold uncertainty, 0.25 ns over the clock's own.
The stages up to routing rebuilt to the same database (the routed DEF's
checksum was unchanged). The ECO summary read:

::

   registers with input hold margin        103
   cells added                             170

against 20 cells added before.

.. table:: Before and after

   =========================================== ============ ============
   Figure                                      Before       After
   =========================================== ============ ============
   flat hold, fast corner, every mode (ns)     -0.070       +0.037
   flat hold TNS (ns)                          -0.982       0.000
   flat setup, slow corner (ns)                +0.545       +0.545
   top sign-off setup (ns)                     +0.327       +0.321
   top sign-off hold (ns)                      +0.101       +0.098
   top sign-off drop (%)                       0.584        0.592
   top sign-off verdict                        PASS         PASS
   =========================================== ============ ============

The whole sign-off of the top (run ``urial_eq-signoff-2``) took 15 minutes
47 seconds and recorded its figures in ``runs/signoff.csv``. All seven of
the project's scripts then passed (run ``scripts-2``).
