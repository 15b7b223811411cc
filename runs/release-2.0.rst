.. ============================================================================
.. release-2.0.rst
.. Release 2.0 built from a new clone
.. ============================================================================

==================================
Run release-2.0: release 2.0
==================================

Release 2.0 was built from commit 1822ed1 in a new clone of the repository
whose build folder was empty. Two commands were run, at a pinned eight
threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"
   make handoff THREADS=8

``make signoff`` started at 05:50:20 UTC on 2026-12-21 and ended after
3,698 s (61 min 38 s) in one invocation. It synthesized both levels, laid
them out to GDS with the partition's views and flop means between them,
ran the sign-off command with the release bars on both levels in the four
modes func, shift, capture and mbist, and ran the project's thirteen
scripts. ``make handoff`` then took 249 s and wrote 94 files with their
MANIFEST (commit 1822ed1b09cb, tree clean), among them the partition's flop
means at the three corners.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   sign-off, eq_channel       SIGNOFF PASS eq_channel: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults
   sign-off, urial_eq         SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen,
                              rebuilt, faults
   check-scan                 PASS, 20 chains, 16,058 flops; each of 144 spare flops
                              shifted both values
   check-capture              PASS, 64 patterns, 982,656 bits compared, 704 flops masked,
                              BIST passed after the exit
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.312 ns slow, hold +0.010 ns fast; partition
                              means within 0.056 ns (slow) and 0.033 ns (fast) of the top's
   check-power                PASS, idle 7.9%, one channel 27.6%
   check-ir                   PASS, 0.579% combined
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.95% with 32 spare groups, 16 at the top
   check-lead-eq_channel      PASS
   check-lead-urial_eq        PASS
   check-offgrid              PASS, no vertex off the grid outside the kit's SRAMs
   check-antenna-urial_eq     PASS, worst metal ratio 147.3, no marker over 180
   check-antenna-eq_channel   PASS, worst metal ratio 138.5, no marker over 180
   hand-off constraints       PASS, 24 files; every port group's slack equal to the
                              committed constraints' in 4 modes at 3 corners
   ========================== ==============================================================

The rebuilt layouts equal those of runs ``closure-20`` and ``signoff-20``:
the final DEFs and netlists of both levels by checksum, and the GDS with
their date records zeroed (``scripts/gds_checksum.py``: e451c145 for the
partition and c49185c9 for the top). The release bars' record check
compared every figure with ``runs/signoff.csv`` as committed.

Nothing failed, and no step was run again.
