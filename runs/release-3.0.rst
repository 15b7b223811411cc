.. ============================================================================
.. release-3.0.rst
.. Release 3.0 built from a new clone
.. ============================================================================

==================================
Run release-3.0: release 3.0
==================================

Release 3.0 was built from commit e82bbad in a new clone of the repository
whose build folder was empty. Two commands were run, at a pinned eight
threads:

::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"
   make handoff THREADS=8

``make signoff`` started at 13:06:08 UTC on 2026-12-21 and ended after
6,153 s (102 min 33 s) in one invocation. It ran the port comparison with
release 2.0, synthesized both levels, laid them out to GDS with the
partition's views and flop means between them, ran the sign-off command
with the release bars on both levels in the four modes func, shift,
capture and mbist, and ran the project's fifteen scripts. ``make
handoff`` then took 577 s and wrote 94 files with their MANIFEST (commit
e82bbad62e99, tree clean). The run shared the machine with the
equivalence run ``equiv-30`` and with the end of run ``signoff-30``, so
its times are longer than those of a machine of its own.

.. table:: Verdicts

   ========================== ==============================================================
   Step                       Result
   ========================== ==============================================================
   compare-ports              PASS, 12 runs, every port equal to release 2.0 at every edge
   sign-off, eq_channel       SIGNOFF PASS eq_channel: 30 passed; not applicable: frozen,
                              rebuilt, levels, faults
   sign-off, urial_eq         SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen,
                              rebuilt, faults
   check-scan                 PASS, 20 chains, 16,065 flops; each of 144 spare flops
                              shifted both values
   check-capture              PASS, 64 patterns, 983,104 bits compared, 704 flops masked,
                              BIST passed after the exit
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.287 ns slow, hold +0.027 ns fast; partition
                              means within 0.043 ns (slow) and 0.035 ns (fast) of the top's
   check-bist-entry           PASS, ports 1.136 and at most 1.487 ns after the edge at the
                              slow corner, ``core_rst_n`` to the ports 7.267 ns at most
   gatesim-bist-entry         PASS, bist and resets runs with slow corner delays equal to
                              the RTL at the budgets
   check-power                PASS, idle 8.3%, one channel 28.3%
   check-ir                   PASS, 0.737% combined, each level within its share
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.95% with 32 spare groups, 16 at the top
   check-lead-eq_channel      PASS
   check-lead-urial_eq        PASS
   check-offgrid              PASS, no vertex off the grid outside the kit's SRAMs
   check-antenna-urial_eq     PASS, worst metal ratio 140.6, no marker over 180
   check-antenna-eq_channel   PASS, worst metal ratio 139.3, no marker over 180
   hand-off constraints       PASS, 24 files; every port's setup and hold slack equal to
                              the committed constraints' within 1 ps in 4 modes at 3
                              corners
   ========================== ==============================================================

The release bars' record check passed at both levels (22 and 23 items),
comparing every figure with ``runs/signoff.csv`` as committed in e82bbad.
The rebuilt layouts equal those of run ``signoff-30``. The table below
gives the checksums, with the GDS read by ``scripts/gds_checksum.py``,
which zeroes the date records.

.. table:: Checksums of the release build against run signoff-30

   ============================ ============ ============ ========
   File                         Release      signoff-30   Equal
   ============================ ============ ============ ========
   eq_channel.def (MD5)         7c17dd3b     7c17dd3b     yes
   eq_channel.v (MD5)           6bc2f4da     6bc2f4da     yes
   eq_channel.gds               c80f49e2     c80f49e2     yes
   urial_eq.def (MD5)           adcf82de     adcf82de     yes
   urial_eq.v (MD5)             62a30981     62a30981     yes
   urial_eq.gds                 f49e2f1d     f49e2f1d     yes
   ============================ ============ ============ ========

Nothing failed, and no step was run again. The clone and its build folder
were kept only for the hand-off's collection and are not part of the
repository.
