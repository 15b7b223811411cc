.. ============================================================================
.. release-1.2.rst
.. Release 1.2 built from a new clone
.. ============================================================================

==================================
Run release-1.2: release 1.2
==================================

Release 1.2 was built from commit 5bcf9cf in a new clone of the repository
whose build folder was empty, so that every view, report and note of the
hand-off comes from one build of one commit. Two commands were run, at a
pinned eight threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"
   make handoff THREADS=8

``make signoff`` started at 22:30:11 UTC on 2026-12-20 and ended after
4,037 s (67 min 17 s) in one invocation. It synthesized both levels, laid out
the partition and the top to GDS, ran the sign-off command with the
release bars on the partition and then on the top, in the four modes
func, shift, capture and mbist, and ran the project's twelve scripts.
``make handoff`` then took 280 s. It ran the scan shift, scan capture, power, static drop and
BIST scripts again, wrote the plain constraints and timed them against
the committed ones, and wrote the set of 70 files with its MANIFEST
(commit 5bcf9cfba296, tree clean). A first clone, made at commit
e8fdb75 and brought to 239a9e3 while its partition was laid out, had
stopped in the partition's sign-off on its record check, because the
figures of the whole runs had not yet been committed to
``runs/signoff.csv``. It was discarded, and the clone of this run was made
after they were.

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
                              BIST passed after the exit
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.128 ns slow, hold +0.021 ns fast; capture
                              +21.252 ns; scan_en into the partitions +21.252 and +1.443 ns
   check-power                PASS, idle 8.3%, one channel 27.9% of 150.051 mW
   check-ir                   PASS, 0.035% + 0.581% = 0.616%
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.94% with 27 spare groups, 16 at the top
   check-lead-eq_channel      PASS, 0.594 to 0.684 ns
   check-lead-urial_eq        PASS, 0.520 to 0.680 ns
   check-offgrid              PASS, no vertex off the grid outside the kit's SRAMs
   check-antenna-urial_eq     PASS, worst metal ratio 149.9, no marker over 180
   ========================== ==============================================================

A release run of a level over 10,000 cells leaves out the PDK's extra DRC
rules, so both levels' DRC here ran the main rules. The extra rules were
signed off by the whole runs of run ``closure-3`` on the same layouts. The
final files were compared with those of run ``closure-3``: the DEFs and
netlists of both levels are the same byte for byte, and the GDS files are
the same once ``scripts/gds_checksum.py`` has zeroed their date records
(``58dd7c9c...`` for the partition and ``db1ec658...`` for the top).

At the release bars the extra fault bench does not count. The top's
mutants were 28 of 30 caught over all modules and 17 of 20 in control
logic (bars 85% and 70%), and its coverage 99.57% of lines and 99.54% of
branches. The partition's were 29 of 30 and 17 of 20, with coverage of
99.50% and 99.39%. The record check compared every main figure with
``runs/signoff.csv`` as renewed by run ``closure-3`` and found each within
its margin. The plain constraints of every level, mode and corner gave
every port group the same slack as the committed ones (largest
difference 0.000 ns).

Nothing was left open by this run.
