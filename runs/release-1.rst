.. ============================================================================
.. release-1.rst
.. Release 1.0 built from a new clone
.. ============================================================================

==============================
Run release-1: release 1.0
==============================

Release 1.0 was built from commit 32bacda in a new clone of the repository
whose build folder was empty, so that every view, report and note of the
hand-off comes from one build of one commit. Two commands were run, at a
pinned eight threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"
   make handoff THREADS=8

``make signoff`` started at 12:29:23 UTC on 2026-12-20 and ended after
2,574 s (42 min 54 s) in one invocation. It synthesized both levels, laid
out the partition and the top to GDS, ran the sign-off command with the
release bars on the partition and then on the top, and ran the project's
ten scripts. ``make handoff`` then took 110 s and ran the scan, power,
static drop and BIST scripts again to write their reports into the set.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   sign-off, eq_channel       SIGNOFF PASS eq_channel: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults
   sign-off, urial_eq         SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen,
                              rebuilt, faults
   check-scan                 PASS, 20 chains, 15,914 flops
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.214 ns slow, hold +0.019 ns fast
   check-power                PASS, idle 8.1%, one channel 27.7%
   check-ir                   PASS, 0.038% + 0.585% = 0.623%
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.76% and 39.84 um channels
   check-lead-eq_channel      PASS, 0.524 to 0.649 ns
   check-lead-urial_eq        PASS, 0.405 to 0.746 ns
   check-antenna-urial_eq     PASS, worst metal ratio 199.8, no marker
   handoff                    PASS handoff: 40 files, commit 32bacda62d7b, tree clean
   ========================== ==============================================================

At the release bars the extra fault bench does not count. The top's
mutants were then 28 of 30 caught over all modules and 17 of 20 in control
logic (bars 85% and 70%), and its coverage 99.57% of lines and 99.54% of
branches. The partition's were 29 of 30 and 17 of 20. The DRC of both
levels ran the PDK's main rules, as a release of over 10,000 cells does.
The timing, power and drop figures equal those of run ``closure-1``.

The final files were compared with those of the closure runs in the working
build. The DEFs and netlists are the same byte for byte. The GDS files differ
only in their date records, which ``scripts/gds_checksum.py`` zeroes before
it sums the stream.

.. table:: Checksums (MD5)

   ================= =================================== ===================================
   File              release-1                           closure-1
   ================= =================================== ===================================
   eq_channel.def    c8a527a290b834bd4a0adf57eef06678    c8a527a290b834bd4a0adf57eef06678
   urial_eq.def      236614badb3e1d12ac25dcb3051fccad    236614badb3e1d12ac25dcb3051fccad
   eq_channel.v      92c4e61971a362fa704fda6dbd18edc3    92c4e61971a362fa704fda6dbd18edc3
   urial_eq.v        5a6c59faeacd3030b4b1d3eb92985434    5a6c59faeacd3030b4b1d3eb92985434
   eq_channel.gds    7cba87a84dd317b1451479db5fc4293f    436e510233ca1d8e2067a0d4f73c6414
   urial_eq.gds      32134d6374fdc249c4f180141831e49c    4b5dfcdce7e6a6854918584ecee12e30
   eq_channel.gds,   08b8e8ddbfdf5cd85f53e4722c587021    08b8e8ddbfdf5cd85f53e4722c587021
   dates zeroed
   urial_eq.gds,     1e799dc7f56563b806c08dc829943b51    1e799dc7f56563b806c08dc829943b51
   dates zeroed
   ================= =================================== ===================================

Nothing failed, so ``signoff/pending`` stays empty. The hand-off set and its
MANIFEST stay in the release clone's build folder and are not committed.
