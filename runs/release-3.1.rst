.. ============================================================================
.. release-3.1.rst
.. Release 3.1 attempted from a new clone
.. ============================================================================

=====================================================
Run release-3.1: release 3.1, not yet signed off
=====================================================

Release 3.1 was attempted three times from a new clone of the repository
whose build folder was empty, with the command of the release table at a
pinned eight threads::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 4"

None of the three gave a release. The first two were stopped by hand
before their sign-off steps, each for a fault that the sign-off of the ECO
top would have met. The third failed at the partition's record check,
because the corrected testbench moves the partition's power figure by more
than the 2% that the check allows. The records were renewed afterwards
from the third attempt's build (run ``signoff-31``), and release 3.1 is
not declared.

.. table:: Attempts

   ======= ======== ========== ===================================================================
   Attempt Commit   Started    End
   ======= ======== ========== ===================================================================
   1       1b05164  18:18 UTC  stopped in the partition's sign-off: the ECO top's configuration
                               did not name the partition's sign-off report, so its levels check
                               would have found no run of the partition (fixed in fa66933), and
                               ``check-eco-entry`` failed on the ECO netlist (fixed in cc5e93f)
   2       cc5e93f  18:45 UTC  stopped in the partition's layout: ``runs/signoff.csv`` still held
                               release 1.3's rows for ``urial_eq_eco`` (7.142 ns), which the
                               record check of the ECO top would have failed (rows renewed in
                               9dc8e79)
   3       2fcf622  19:17 UTC  ``SIGNOFF FAIL eq_channel``: 29 checks passed, record failed on
                               ``power_mw`` after 2,175 s
   ======= ======== ========== ===================================================================

The third attempt ran the port comparison with release 2.0 and the
comparison of the patched RTL with release 3.0, both passing 12 runs with
every port equal at every edge, laid both levels out again and signed off
the partition. The rebuilt layouts equal those of release 3.0, as the
checksums below show (GDS read by ``scripts/gds_checksum.py``).

.. table:: Checksums of the third attempt against release 3.0

   ============================ ============ ============ ========
   File                         Attempt 3    release-3.0  Equal
   ============================ ============ ============ ========
   eq_channel.def (MD5)         7c17dd3b     7c17dd3b     yes
   eq_channel.v (MD5)           6bc2f4da     6bc2f4da     yes
   eq_channel.gds               c80f49e2     c80f49e2     yes
   urial_eq.def (MD5)           adcf82de     adcf82de     yes
   urial_eq.v (MD5)             62a30981     62a30981     yes
   urial_eq.gds                 f49e2f1d     f49e2f1d     yes
   ============================ ============ ============ ========

The partition's record check compared 22 figures with ``runs/signoff.csv``
and failed one::

   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 41.605, recorded as 43.663 (within 0.873)

Every other check of the partition passed, the power check among them.
The recorded figure comes from run ``signoff-30``, made with the testbench
of release 3.0. The partition's activity is taken from the top bench's
workload run (``urial_eq_tb.dut.u_chan0``), and that run changed with the
corrections of run ``bench-32``: its reset is now released at a swept
phase, and its full-load window moved from 38,975 to 84,725 ns to 38,994 to
84,744 ns. The throughput, latency and access figures of the same run are
unchanged. No figure of the partition's layout changed.

What was not run: the top's sign-off, the ECO, the sign-off of the ECO top,
the project's scripts on the ECO databases and the hand-off, all of which
follow the partition's sign-off in ``make signoff``. Release 3.1 needs a
new attempt from a commit that holds the renewed records.
