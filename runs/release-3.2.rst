.. ============================================================================
.. release-3.2.rst
.. Release 3.2 built from a new clone
.. ============================================================================

============================
Run release-3.2: release 3.2
============================

Release 3.2 was built from commit 82e2caa in a new clone of the repository
whose build folder was empty. Two commands were run, at a pinned eight
threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"
   make handoff THREADS=8

``make signoff`` started at 02:54:05 UTC on 2026-12-22 and ended after
4,840 s (80 min 40 s) in one invocation. It ran the port comparison with
release 2.0 and that of the patched RTL with release 3.0, laid out both
levels of release 3.0 to GDS, ran the sign-off command with the release
bars on the partition and the top, applied the metal-only ECO to the top,
signed the ECO top off with ``signoff/urial_eq_eco.toml`` and the release
bars, and ran every project script on the ECO top with the 3.0 partition.
``make handoff`` then took 248 s and wrote 125 files with their MANIFEST
(commit 82e2caa63b14, tree clean). The run shared the machine with the
end of run ``eco-32`` and with a run of continuous integration.

Two earlier starts did not count. One from commit d4f8737 was stopped by
hand, because its ECO failed the flat timing check in run ``eco-32``. The
first start from 82e2caa stopped at the partition's sign-off, whose output
folder held files that a process of the stopped start had left there. No
check of either reached a verdict on 82e2caa.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   compare-ports              PASS, 12 runs, every port equal to release 2.0 at every edge
   compare-ports-eco          PASS, 12 runs, the patched RTL's ports equal to release 3.0's
   sign-off, eq_channel       SIGNOFF PASS eq_channel: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults
   sign-off, urial_eq         SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen,
                              rebuilt, faults
   sign-off, urial_eq_eco     SIGNOFF PASS urial_eq_eco: 32 passed; not applicable: rebuilt,
                              faults
   check-eco-entry            PASS, the patched RTL and the ECO netlist answer alike, one core
                              cycle later than 3.0 at BIST entry only
   check-bist-exit            PASS, the 3.2 RTL keeps every write; the control loses six
   check-bist-exit-netlist    PASS
   check-scan                 PASS, 20 chains, 16,065 flops; each of 144 spare flops
                              shifted both values
   check-capture              PASS, 64 patterns, 983,104 bits compared, 704 flops masked
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.039 ns slow, hold +0.027 ns fast
   check-bist-entry           PASS
   check-bist-clear           PASS
   gls                        PASS, 28 runs at both corners in 552 s
   check-power                PASS
   check-ir                   PASS, 0.727% combined, each level within its share
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS
   check-lead-eq_channel      PASS
   check-lead-urial_eq        PASS
   check-offgrid              PASS
   check-antenna-urial_eq     PASS, no marker over 180
   check-antenna-eq_channel   PASS, no marker over 180
   check-masks                PASS, 7 layers differ, all of them changeable
   hand-off constraints       PASS, 24 files; every port's setup and hold slack equal to
                              the committed constraints' within 1 ps in 4 modes
   ========================== ==============================================================

The release bars' record check passed at all three configurations (22, 23
and 23 items), comparing every figure with ``runs/signoff.csv`` as
committed in 82e2caa, which held the ECO top's figures of release 3.1. The
figures of the ECO top that run ``eco-32`` recorded afterwards lie within
the same 2% of those. The release run leaves out the PDK's extra DRC rules
for a level of over 10,000 cells. They passed in the whole runs of the
partition and of the ECO top in run ``eco-32``, on the same GDS, and in run
``signoff-30`` for the 3.0 top. The table below gives the checksums, with
the GDS read by ``scripts/gds_checksum.py``, which zeroes the date records.

.. table:: Checksums of the release build against runs eco-32 and release-3.0

   ============================ ============ ============ ========
   File                         Release      Earlier      Equal
   ============================ ============ ============ ========
   eq_channel.def (MD5)         7c17dd3b     7c17dd3b     yes
   eq_channel.v (MD5)           6bc2f4da     6bc2f4da     yes
   eq_channel.gds               c80f49e2     c80f49e2     yes
   urial_eq.def, 3.0 (MD5)      adcf82de     adcf82de     yes
   urial_eq.v, 3.0 (MD5)        62a30981     62a30981     yes
   urial_eq.gds, 3.0            f49e2f1d     f49e2f1d     yes
   urial_eq.def, ECO (MD5)      5c332544     5c332544     yes
   urial_eq.v, ECO (MD5)        1b7a1365     1b7a1365     yes
   urial_eq.gds, ECO            3dfc627d     3dfc627d     yes
   ============================ ============ ============ ========

The hand-off's MANIFEST begins::

   commit     82e2caa63b14ebf7176b09537e0fa8a9190bf8d3
   tree       clean
   sign-off   eq_channel  PASS     build/signoff_eq_channel/report.json
   sign-off   urial_eq    PASS     build/eco/signoff_urial_eq/report.json

Nothing failed in the counted run, and no step was run again. The clone
and its build folder were kept only for the hand-off's collection and are
not part of the repository.
