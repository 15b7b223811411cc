.. ============================================================================
.. power-30.rst
.. Power and static drop of the release 3.0 layouts
.. ============================================================================

=====================================================
Run power-30: power and static drop of release 3.0
=====================================================

The power and static drop of release 3.0 were estimated before its layouts
existed, by scaling the figures of release 2.0 with the clock (about
210 mW at full load, 0.043% in the partition and 0.62% at the top). This
run replaces the estimates with figures of the final layouts at 6.25 ns.
Every figure below comes from the rebuild at commit bc926b9 that run
``signoff-30`` records: the power of the three testbench runs from ``make
check-power`` and the drop from ``make check-ir`` in its ``make
check-scripts``, both on the databases that were signed off. Every limit is
met, and the top's drop is the narrowest margin.

Power
=====

``make check-power`` simulated the testbench's ``workload``,
``one_channel`` and ``idle`` runs on the final netlists at 6.25 ns, and
took power at the typical corner from that activity with each level's
nominal SPEF, from the enabling register write at 29.59 us to the end of
each run. SRAM power comes from the access energy of the macros' typical
views. The results are listed below beside those of release 2.0 at
7.142 ns (run ``scripts-7``).

.. table:: Power by run, typical corner (mW)

   ============ ========== ======== ======== ========= ==================
   Run          Window     Logic    Clock    SRAM      Block (2.0)
   ============ ========== ======== ======== ========= ==================
   workload     65.99 us   92.803   34.789   35.071    162.663 (145.878)
   one_channel  30.43 us   24.909   13.744   7.447     46.100 (40.249)
   idle         24.91 us   3.599    7.024    0.002     10.626 (9.092)
   ============ ========== ======== ======== ========= ==================

::

   idle cells / full-load cells:          8.3%  (limit 15%)
   one-channel block / full-load block:   28.3%  (limit 40%)
   PASS power: both ratios within their limits

Idle standard-cell power (logic and clock) is 8.3% of that at full load
against the limit of 15%, and one-channel block power 28.3% against 40%.
Release 2.0 gave 7.9% and 27.6%. In the idle run each partition draws
0.127 mW, its root gate closed, and the top 10.118 mW.

The full-load run splits by level as follows.

.. table:: Full-load power by level, typical corner (mW)

   ================ ========= ========= ========= =========
   Level            Logic     Clock     SRAM      Total
   ================ ========= ========= ========= =========
   top's own logic  14.356    8.571     1.615     24.543
   u_chan0          19.914    6.554     8.364     34.832
   u_chan1          19.821    6.554     8.364     34.739
   u_chan2          19.134    6.554     8.364     34.053
   u_chan3          19.577    6.554     8.364     34.496
   block            92.803    34.789    35.071    162.663
   ================ ========= ========= ========= =========

The script's window holds the workload run's ramp and drain, so its
162.663 mW lies below the sign-off figure. Sign-off takes power over the
steady window of the same run (38,975 to 84,725 ns), in which all four
channels stream, and gives 204.90 mW for the block and 43.66 mW for each
partition (run ``signoff-30``). That is 11.8% over release 2.0's
183.25 mW, where the clock rose 14.3%, and under the 210 mW estimated.

Static drop
===========

Each level's whole sign-off run analyses the static drop at full load on
its own grid. ``make check-ir`` holds each level to its share and both
added to the limit of 1.6%. Its output on the signed-off reports follows.

::

   Level         Drop (%)  Limit (%)  Drop (mV)  Power (mW)  Verdict
   eq_channel       0.054       0.80       0.64       43.66  PASS
   urial_eq         0.684       0.72       8.21      204.90  PASS
   combined         0.737  within the limit of 1.60% at full load (2% at 1.25 times)
   PASS ir: combined drop 0.737% within 1.60%, each level within its limit

.. table:: Static drop at full load, typical corner

   =========== ============ ============ ============ ========== ===========
   Level       VDD          VSS          Limit        Estimate   Release 2.0
   =========== ============ ============ ============ ========== ===========
   partition   0.054%       0.051%       0.8%         0.043%     0.038%
   top         0.684%       0.667%       0.72%        0.62%      0.541%
   combined    0.737%                    1.6%         0.66%      0.579%
   =========== ============ ============ ============ ========== ===========

The top's worst drop lies in the band above ``u_chan2``, 8.21 mV on VDD
at (2113.95, 1470.59) um and 8.00 mV on VSS at (1958.88, 1466.35) um. In
release 2.0 the VDD worst lay above ``u_chan0``. The partition's worst
lies at buffers of its clock tree (``clkbuf_0__00167_`` on VDD and
``clkbuf_1_0_0_core_clk`` on VSS).

The top keeps 0.036 points to its 0.72%, where release 2.0 kept 0.179.
The drop rose by 26% while the sign-off power rose by 12%, so scaling the
2.0 drop with the clock underestimated it. The cause was not analysed in
this run. At the 1.25 times power of the limit's definition the two
levels add to 0.92%, inside 2%.

Drop map
========

The map of the top was drawn again from the signed-off analysis with
``make drop-map`` on the rebuild's final DEF and partition abstract, on
the fixed scale of 0 to 10 mV. Its worst points agree with sign-off's,
8.206 mV on VDD and 8.004 mV on VSS, the latter at a fill cell beside
sign-off's worst pin.

::

   VDD: worst drop 8.206 mV (0.684% of 1.2 V) at x 2113.95 y 1470.59 um (_07810_), 46992 pins
   VSS: worst drop 8.004 mV (0.667% of 1.2 V) at x 1957.20 y 1466.64 um (FILLER_24_4035), 46990 pins

Feed point currents
===================

The hand-off shares each rail's current among its feed points by the
segment currents of the drop analysis. ``make handoff`` was not run, so
the same script (``scripts/handoff_tables.py feeds``) was run alone on the
top's signed-off analysis, with its output in this worktree's build
folder. At 204.90 mW each rail carries 170.75 mA.

.. table:: Feed point currents at full load (mA)

   ============ ========== ========== ========== ========== ========== ==========
   Rail         352.175    1,016.210  1,680.240  2,344.270  3,008.305  All
   ============ ========== ========== ========== ========== ========== ==========
   VDD          32.860     31.930     40.827     32.150     33.000     170.767
   VSS          31.932     31.509     43.867     31.120     32.325     170.753
   ============ ========== ========== ========== ========== ========== ==========

The middle point carries 23.9% of VDD and 25.7% of VSS, as in release 2.0
(23.9% and 25.6%).

Failures seen
=============

The drop check's shares were seen to fail on two damaged pairs of reports.
``damage.py ir-top`` gives drops that add to less than 1.6% and fail on the
top's share alone, the 0.755% of release 1.1's top. A second pair written
by hand put the partition at 0.81% and the top at 0.50%.

::

   FAIL ir: urial_eq drop 0.755% exceeds 0.72%
   FAIL ir: eq_channel drop 0.810% exceeds 0.80%

The whole sign-off reports of release 1.1 were lost with the build folders
and were not run again here.

Not checked
===========

The analysis is static at the typical corner, with the supplies ideal at
the feed points. Dynamic drop, current density in the grid, and power and
drop at the slow and fast corners were not checked. Glitch power is left
out, because the activity comes from runs without cell delays, and SRAM
power rests on the typical views' access energy. The cause of the top's
rise in drop over the power was not analysed.
