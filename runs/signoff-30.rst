.. ============================================================================
.. signoff-30.rst
.. Whole sign-off runs of the release 3.0 layouts
.. ============================================================================

=====================================================
Run signoff-30: whole sign-off runs of release 3.0
=====================================================

Both levels of release 3.0 were signed off at a core clock of 6.25 ns in
whole runs with ``--record`` and the PDK's extra DRC rules. Both gave
``SIGNOFF PASS``, and the figures went to ``runs/signoff.csv``.

Every figure of this record comes from one rebuild at commit bc926b9, the
flow of b038c37 that made the layouts of run ``closure-30`` with the
pictures and the drop check's shares added. It was started at 11:37 UTC
with ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 4"`` in an empty
build folder. It synthesized and laid out both levels again, signed off the
partition and then the top on the partition's views, and ran the project's
scripts (run ``scripts-8``).

::

   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  drc          3 of 3 items passed, 1621 s      (partition)
   PASS  drc          3 of 3 items passed, 2587 s      (top)
   PASS  ir           2 of 2 items passed, 2085 s      (top)
       drop/VDD pass 0.68383 % (at most 0.8), 8.21 mV at _07810_ (2113.95, 1470.59)
       drop/VSS pass 0.667 % (at most 0.8), 8 mV at _08083_ (1958.88, 1466.35)

Earlier runs
============

The layouts of run ``closure-30`` (partition final at 10:47, top at 10:50
UTC) were signed off in whole runs before the machine restarted. The
partition's run finished with ``SIGNOFF PASS`` and 29 checks passed. The
top's run was cut off in its drc step by the restart and gave no verdict,
and the build folder was lost with it. The rebuild takes its place for
both levels.

The rebuild gives the same layouts. Its final netlists have the MD5 sums
that run ``speed-30`` lists for the closure-30 databases (``6bc2f4da`` for
the partition and ``62a30981`` for the top). The partition's recorded
figures equal, value for value, those that the earlier partition run wrote
into ``runs/signoff.csv``, and the top's setup and hold equal those of the
quick runs of ``closure-30`` (+0.29911 and +0.088418 ns). The earlier
``runs/signoff.csv`` held no GDS checksum, and the earlier GDS was lost, so
the GDS itself could not be compared with that of the earlier runs. The
checksums of the rebuild are given below.

.. table:: GDS checksums of the rebuild

   ========== ============================================ =====================================
   Level      Sign-off report, SHA-256                     ``scripts/gds_checksum.py``, dates
                                                           zeroed
   ========== ============================================ =====================================
   eq_channel ``1325b568f8f1141c...``                      ``c80f49e24605dc1923ac79d14d457101``
   urial_eq   ``f7b92e09a8b32c39...``                      ``f49e2f1d2cabe2a104bc1b02f30c54d9``
   ========== ============================================ =====================================

Figures
=======

Sign-off reads each corner in its own session in every mode. The setup
figures include recovery, and the mbist mode gives the figures of func.
The following table gives the figures of both levels beside those of
release 2.0 at 7.142 ns (run ``signoff-20``).

.. table:: Sign-off figures against release 2.0

   ================================= ============== ============== ============== ==============
   Figure                            2.0 partition  3.0 partition  2.0 top        3.0 top
   ================================= ============== ============== ============== ==============
   core clock                        7.142 ns       6.25 ns        7.142 ns       6.25 ns
   setup, func, slow corner          +0.471 ns      +0.036 ns      +0.312 ns      +0.299 ns
   setup, func, typical corner                      +0.890 ns                     +1.119 ns
   setup, func, fast corner          +2.690 ns      +1.386 ns                     +1.558 ns
   hold, func, slow corner           +0.140 ns      +0.146 ns                     +0.313 ns
   hold, func, typical corner                       +0.078 ns                     +0.167 ns
   hold, func, fast corner           +0.022 ns      +0.027 ns      +0.058 ns      +0.088 ns
   capture setup, slow corner        +26.352 ns     +17.536 ns     +24.054 ns     +23.459 ns
   die (um)                          800.16 x       800.16 x       3,360.48 x     3,360.48 x
                                     1,330.56       1,338.12       1,674.54       1,682.10
   die area (um2)                    1,064,661      1,070,710      5,627,258      5,652,663
   utilization                       55.95%         55.95%         58.2% (band)   58.2% (band)
   standard-cell area (um2)          375,220        378,585        422,216        422,443
   placed cells                      22,234         22,377         18,414         18,569
   power at full load                39.40 mW       43.66 mW       183.25 mW      204.90 mW
   static drop at full load          0.038%         0.054%         0.541%         0.684%
   DRC markers, extra rules included 0              0              0              0
   LVS                               pass           pass           pass           pass
   antenna nets                      0              0              0              0
   router violations                 0              0              0              0
   ================================= ============== ============== ============== ==============

Figures left blank were not recorded for release 2.0, and its band
utilization comes from run ``release-2.0``. The partition's
utilization counts its cells, spares and SRAMs, 592,104 um2 of the
1,058,274 um2 core, against the limit of 55.95%. The top's is the flow's
figure for the band (``final_utilization.txt``), since sign-off counts the
partitions in the top's. Power and drop are taken at the typical corner
over the steady window of the workload run, 38,975 to 84,725 ns, in which
all four channels stream, and the top counts each partition at its own
43.66 mW. The partition drops 0.054% on VDD and 0.051% on VSS. The top's
worst drop on either rail lies in the band above ``u_chan2``.

The partition's slow-corner setup figure is the core reset's recovery at
``clock_enable`` against the clears' budget of 60% of the period outside,
and it is the narrowest margin of the release. Its worst data path keeps
+0.410 ns, at the skew filter (run ``speed-30``). The top's clock latency
at the slow corner is 2.94 ns with 0.189 ns of skew, and the partition's
1.98 ns with 0.357 ns of skew and 0.318 ns of port skew against 0.5 ns.

The testbench figures that sign-off records are the same at both levels:
640 MS/s on the workload run, a latency of 35 cycles, and a longest core
register access of 160 ns (220 ns after an APB reset).

Checks passed
=============

The partition passed 29 checks and the top 30, as in release 2.0. The
top's levels check passed on the partition's own report. Every DRC deck
ran, the five extra decks included, with no marker, and LVS compared
63,164 instances of the partition and 46,990 of the top with no fault.
The notes of both runs are those of release 2.0: the SRAMs and, at the
top, the partitions are black boxes to DRC and LVS, whose own runs check
them, density was not checked, and the equivalence checks hold with
``scan_en`` at 0. In the partition 659 of 9,548 compare points of the RTL
check rest on 20,000 random cycles.

Not run or not checked
======================

The runs do not time the two levels flat, and they do not run the
project's scripts. Run ``scripts-8`` does both on the same build. The
drop is static, with ideal supplies at the feed points, and no dynamic
drop or current density was checked. The hand-off (``make handoff``) was
not run, so its views, feed point currents and tables of release 3.0 are
still to come.

The top's drop of 0.684% keeps 0.036 points to its share of 0.72%, where
release 2.0 kept 0.179. The specification's estimate was about 0.62%, made
by scaling the 2.0 drop with the clock, and the rebuild drew 204.90 mW
against the 210 mW estimated. Run ``power-30`` gives the drop and power of
3.0 against their limits.
