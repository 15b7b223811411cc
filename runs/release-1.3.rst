.. ============================================================================
.. release-1.3.rst
.. Release 1.3 built from a new clone
.. ============================================================================

==================================
Run release-1.3: release 1.3
==================================

Release 1.3 was built from commit 6538bfb in a new clone of the repository
whose build folder was empty. Two commands were run, at a pinned eight
threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"
   make handoff THREADS=8

``make signoff`` started at 02:13:12 UTC on 2026-12-21 and ended after
4,449 s (74 min 9 s) in one invocation. It synthesized both levels of release 1.2
and laid them out to GDS, patched the sources into ``build/eco/src``,
synthesized the patched RTL, made the ECO of the partition and then of the
top, ran the sign-off command with the release bars on both ECO
configurations in the four modes func, shift, capture and mbist, and ran
the project's fifteen scripts on the ECO databases. ``make handoff`` then
took 291 s and wrote 96 files with their MANIFEST
(commit 6538bfb5a24e, tree clean). A first clone, made at commit 9804b83,
was stopped in the partition's layout when run ``scripts-6`` showed the
floorplan check failing on the spares that the ECO uses; it was discarded,
and the clone of this run was made after the fix.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   sign-off, eq_channel_eco   SIGNOFF PASS eq_channel_eco: 31 passed; not applicable:
                              rebuilt, levels, faults
   sign-off, urial_eq_eco     SIGNOFF PASS urial_eq_eco: 32 passed; not applicable:
                              rebuilt, faults
   check-eco-cases            PASS, 0 of 89 directed lines fail, as on release 1.3
   check-scan                 PASS, 20 chains, 15,914 flops
   check-capture              PASS, 64 patterns, 973,440 bits compared, 704 flops masked,
                              BIST passed after the exit
   check-xprop                PASS, patched RTL
   check-flat-timing          PASS, setup +0.111 ns slow, hold +0.025 ns fast; capture
                              +21.252 ns; scan_en into the partitions +21.252 and +1.442 ns
   check-power                PASS, idle 8.3%, one channel 27.9% of 150.155 mW
   check-ir                   PASS, 0.035% + 0.581% = 0.616%
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.94% with 27 spare groups, 16 at the top, the used
                              spares taken from the patch reports
   check-lead-eq_channel      PASS, 0.608 to 0.697 ns
   check-lead-urial_eq        PASS, 0.520 to 0.680 ns
   check-offgrid              PASS, no vertex off the grid outside the kit's SRAMs
   check-antenna-urial_eq     PASS, worst metal ratio 149.9, no marker over 180
   check-antenna-eq_channel   PASS, worst metal ratio 138.3, no marker over 180
   check-masks                PASS, 7 layers differ at each level, all of Metal1 to Metal4
                              and Via1 to Via3
   ========================== ==============================================================

The files were compared with those of run ``eco-1``. The release 1.2
layouts rebuilt here are those of run ``release-1.2``: their DEFs and
netlists are the same byte for byte, and their GDS the same once
``scripts/gds_checksum.py`` has zeroed the date records (``58dd7c9c...``
for the partition and ``db1ec658...`` for the top). The ECO's patched
DEF, final DEFs and netlists of both levels equal those of run ``eco-1``,
and so do the ECO GDS (``eff4087a...`` and ``4f2968c1...``).

A release run of a level over 10,000 cells leaves out the PDK's extra DRC
rules, which the whole runs of run ``eco-1`` passed on the same GDS. At the
release bars the top's mutants were 28 of 30 caught over all modules and
17 of 20 in control logic (bars 85% and 70%), the same survivors as in
release 1.2, and its coverage 99.57% of lines and 99.54% of branches. The
partition's were 29 of 30 and 17 of 20, with coverage of 99.50% and
99.39%. The record check compared every main figure with
``runs/signoff.csv`` as renewed by run ``eco-1`` and found each within its
margin.

.. table:: Release 1.2 against 1.3

   ========================================= =========================== ===========================
   Figure                                    1.2 (release-1.2)           1.3 (this run)
   ========================================= =========================== ===========================
   setup slack, partition and top (slow)     +0.395 and +0.130 ns        +0.395 and +0.112 ns
   hold slack, partition and top (fast)      +0.020 and +0.045 ns        +0.025 and +0.045 ns
   flat setup and hold                       +0.128 and +0.021 ns        +0.111 and +0.025 ns
   power, partition and top                  40.24 and 187.46 mW         40.27 and 187.57 mW
   static drop, combined                     0.035% + 0.581% = 0.616%    0.035% + 0.581% = 0.616%
   SRAM leads, partition                     0.594 to 0.684 ns           0.608 to 0.697 ns
   SRAM leads, top output buffers            0.520 to 0.680 ns           0.520 to 0.680 ns
   stricter antenna, worst ratio             149.9 (top)                 149.9 (top), 138.3
                                                                         (partition alone)
   cells added, removed, resized, moved      \-                          0, 0, 0, 0
   nets rerouted, partition and top          \-                          43 and 7
   masks changed                             \-                          Metal1 to Metal4, Via1 to
                                                                         Via3
   spares used                               \-                          16 gates (g18, g22, g23)
                                                                         and 2 (g09)
   ID and output range                       0x4551_0100, -32768 to      0x4551_0101, -32767 to
                                             +32767                      +32767
   ========================================= =========================== ===========================

The hand-off ran the scan shift, scan capture, power, static drop and
BIST scripts again on the ECO databases, wrote the plain constraints and
timed them against the committed ones (every port's setup and hold slack
equal to 1 ps in the four modes), and collected the views of the ECO
databases with the patched RTL, model, testbench, vectors and ``eco/``
patches. The RTL, testbench and vectors handed off are byte for byte those
that the sign-off command's testbench, coverage and mutant checks ran on
in this build (R17). The top's LEF of this hand-off equals that of run
``release-1.2`` in every pin and obstruction (288 pins and 16 obstruction
lines, ``flow/eco/compare_lef.py``), as the partition's does.

Nothing was left open by this run.
