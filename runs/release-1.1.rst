.. ============================================================================
.. release-1.1.rst
.. Release 1.1 built from a new clone
.. ============================================================================

==================================
Run release-1.1: release 1.1
==================================

Release 1.1 was built from commit a764467 in a new clone of the repository
whose build folder was empty, so that every view, report and note of the
hand-off comes from one build of one commit. Two commands were run, at a
pinned eight threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"
   make handoff THREADS=8

``make signoff`` started at 17:25:07 UTC on 2026-12-20 and ended after
2,566 s (42 min 46 s) in one invocation. It synthesized both levels, laid
out the partition and the top to GDS, ran the sign-off command with the
release bars on the partition and then on the top, in the four modes func,
shift, capture and mbist and with the full-load power window, and ran the
project's eleven scripts. ``make handoff`` then took 248 s. It ran the scan
shift, scan capture, power, static drop and BIST scripts again, wrote the
plain constraints and timed them against the committed ones, and wrote the
set with its MANIFEST.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   sign-off, eq_channel       SIGNOFF PASS eq_channel: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults
   sign-off, urial_eq         SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen,
                              rebuilt, faults
   check-scan                 PASS, 20 chains, 15,914 flops
   check-capture              PASS, 64 patterns, 973,440 bits compared, 704 flops masked,
                              BIST passed after the exit, 118 s
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.214 ns slow, hold +0.019 ns fast; capture
                              +24.177 ns and +0.019 ns; scan_en into the partitions
                              +24.177 ns and +0.674 ns
   check-power                PASS, idle 8.1%, one channel 27.7%
   check-ir                   PASS, 0.050% + 0.755% = 0.805%
   check-bist                 PASS, all 14 SRAMs, mbist_done after 5,646 core cycles
   check-floorplan            PASS
   check-lead-eq_channel      PASS, 0.524 to 0.649 ns
   check-lead-urial_eq        PASS, 0.405 to 0.746 ns
   check-antenna-urial_eq     PASS, worst metal ratio 199.8, no marker
   check-handoff-sdc          PASS, every port's setup and hold slack equal to 1 ps in
                              4 modes
   handoff                    PASS handoff: 70 files, commit a764467b2d01, tree clean
   ========================== ==============================================================

At the release bars the extra fault bench does not count. The top's
mutants were 28 of 30 caught over all modules and 17 of 20 in control logic
(bars 85% and 70%), and its coverage 99.57% of lines and 99.54% of
branches. The partition's were 29 of 30 and 17 of 20, with coverage of
99.50% and 99.39%. The record check compared every main figure with
``runs/signoff.csv`` as renewed by run ``closure-2`` (20 items at the
partition, 21 at the top) and found each within its margin. The DRC of
both levels ran the PDK's main rules, as a release of over 10,000 cells
does.

.. table:: Main figures

   ================================= ================= =================
   Figure                            eq_channel        urial_eq
   ================================= ================= =================
   setup slack, slow corner          +1.184 ns         +0.408 ns
   hold slack, fast corner           +0.041 ns         +0.100 ns
   capture setup, slow corner        +26.981 ns        +24.263 ns
   capture hold, fast corner         +0.041 ns         +0.100 ns
   power at full load                38.68 mW          180.08 mW
   static drop                       0.050%            0.755%
   die area                          1,064,661 um2     5,627,258 um2
   ================================= ================= =================

The final files were compared with those of run ``closure-2`` and of
release 1.0 (run ``release-1``). The DEFs and netlists of both levels are
the same byte for byte, and the GDS files are the same once
``scripts/gds_checksum.py`` has zeroed their date records
(``08b8e8dd...`` for the partition and ``1e799dc7...`` for the top). The
hand-off tables of pins and clock latency are the same as release 1.0's.

Nothing was left open by this run. The listed weaknesses of the README
stand as they were before it.
