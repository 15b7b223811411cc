.. ============================================================================
.. area-1.rst
.. Area and outline of the 160 MHz grade
.. ============================================================================

===================================================
Run area-1: area and outline of the 160 MHz grade
===================================================

1 Result
========

The tree (release 2.0 RTL with the new ID, constraints at 6.25 ns) was
synthesized and laid out with the project's flow, the partition through
global routing and its repair and the top through routing. At every stage
the worst setup slack at the slow corner stays positive at both levels, so
no endpoint fails after repair. The standard-cell area grows by 1,390 um2
(0.23%) at the partition's global route and by 2,751 um2 (0.67%) at the
top's clock tree over release 2.0 at 7.142 ns.

The ECO's downsizing of release 2.0 is largely repeatable at 6.25 ns. Run
on the tree's routed partition, it recovered 3,112 um2 (2.0: 3,351 um2) but
left the partition at 56.104% with all 32 spare groups, so the outline of
release 2.0 does not hold. The partition needs 2 added rows (7.56 um) with
the ECO's downsizing and 4 added rows (15.12 um) without it, both shown by
trial layouts. Neither is above 17 rows (64.26 um).

.. table:: Outline that follows

   ================================ ==================== ====================
   Case                             Partition die (um)   Top die (um)
   ================================ ==================== ====================
   release 2.0                      800.16 x 1,330.56    3,360.48 x 1,674.54
   with the ECO's downsizing (+2)   800.16 x 1,338.12    3,360.48 x 1,682.10
   without downsizing (+4)          800.16 x 1,345.68    3,360.48 x 1,689.66
   ================================ ==================== ====================

The die areas are 1,070,710 and 1,076,759 um2 for the partition (ceiling
1,118,000) and 5,652,663 and 5,678,069 um2 for the top (ceiling
5,850,000). The core keeps its width of 795.36 um and grows to 1,330.56 or
1,338.12 um.

2 Runs
======

Both levels were run in one build folder at 6 threads, each level pinned
to six cores of its own, with these commands:

::

   make synth-eq_channel THREADS=6
   make grt-eq_channel THREADS=6
   make build/eq_channel/9_eco.odb THREADS=6 CHANNEL_ROUTE_THREADS=6
   make synth-urial_eq THREADS=6
   make route-urial_eq THREADS=6 URIAL_ROUTE_THREADS=6 \
       URIAL_CHANNEL_DB=build/chan20/final/eq_channel.odb

``CHANNEL_ROUTE_THREADS`` and ``URIAL_ROUTE_THREADS`` (8 in the settings)
were set to 6 to keep within the thread count. The top was placed against
a copy of the release 2.0 partition's final database in
``build/chan20/final/``. Its views were therefore written by the top's own
abstract step from that database under the tree's partition constraints
(6.25 ns, placement estimates), whereas the 2.0 top read the partition's
final views timed on its extracted wires. A first partition run set
``CHANNEL_ROUTE_SETUP_FLOOR=-1000`` in case global routing missed its
floor. It did not, and the run without the override gave the same reports.
No committed setting was changed.

The partition took 13 s to global routing and 86 s more for routing and the
ECO, and the top 19 s to its clock tree and 14 s for routing. Synthesis
reads the clock missed by 0.02 ns (partition, on the FIR SRAM read) and
0.05 ns (top, ``u_scheduler.input_dest`` to ``s_axis_tready``) by its own
estimate of the layout, and both levels close in layout.

3 Partition by stage
====================

The following table compares each checkpoint with the same checkpoint of
release 2.0 (run ``release-2.0``, 7.142 ns). Area is the cell area as the
flow's utilization counts it (every placed cell but fill, SRAMs included),
over a core of 1,052,261 um2. WNS is the slow corner's setup slack, from
ideal clocks before the tree and with the tree after it. TNS and the
failing endpoint count are 0 at every checkpoint of both runs.

.. table:: Partition, 2.0 at 7.142 ns against the tree at 6.25 ns

   ================= ========== ======= ======== ========== ======= ======== =========
   Checkpoint        2.0 (um2)  2.0     2.0 WNS  6.25 (um2) 6.25    6.25 WNS Growth
                                                                             (um2)
   ================= ========== ======= ======== ========== ======= ======== =========
   4_gpl             578,344    54.96%  +1.05    580,336    55.15%  +0.17    +1,992
   5_dpl             578,344    54.96%  +1.04    580,336    55.15%  +0.15    +1,992
   6_cts             592,725    56.33%  +0.914   594,029    56.45%  +0.493   +1,304
   7_grt             593,759    56.43%  +0.607   595,149    56.56%  +0.471   +1,390
   9_eco, extracted  593,759    56.43%  +0.901   595,149    56.56%  +0.541   +1,390
   9_eco, ties       592,090    56.27%           593,472    56.40%           +1,383
   9_eco, downsized  588,739    55.95%  +0.546   590,361    56.10%           +1,622
   ================= ========== ======= ======== ========== ======= ======== =========

Synthesis gave 18,959 cells and 516,081 um2 against 18,755 cells and
513,127 um2 for 2.0. The tree's repair at 6.25 ns found 462 endpoints
failing by up to 0.93 ns against its 0.2 ns margin (2.0: 337) and closed
them mostly by sizing, 1,058 cells up and 1,078 down. Hold is +0.189 ns
slow and +0.100 ns fast after global routing, and global routing ended
with an overflow of 1 track (2.0: 4).

4 Top by stage
==============

The top's figures count the standard cells of the 300 um band's rows
(725,370 um2), as the flow's own utilization report does. WNS is read from
the stage reports (placement, tree, and global routing before detailed
routing). The failing endpoint count is 0 at every stage of both runs.

.. table:: Top, 2.0 at 7.142 ns against the tree at 6.25 ns

   ================= ========== ======= ======== ========== ======= ======== =========
   Stage             2.0 (um2)  2.0     2.0 WNS  6.25 (um2) 6.25    6.25 WNS Growth
                                                                             (um2)
   ================= ========== ======= ======== ========== ======= ======== =========
   4_gpl             335,332    46.2%            335,557    46.3%            +225
   5_dpl             374,940    51.7%   +0.84    377,491    52.0%   +0.01    +2,551
   6_cts             408,804    56.4%   +0.536   411,555    56.7%   +0.234   +2,751
   7_route           418,506    57.7%   +0.414   418,504    57.7%   +0.176   -2
   final             422,216    58.2%   +0.472
   ================= ========== ======= ======== ========== ======= ======== =========

The routed top equals 2.0 in area, but the two runs read different
partition views (Section 2), and the 2.0 top's route repair added
2,753 um2 more than this run's. The growth at the tree, 2,751 um2, is the
better figure. The band's rows are not changed by a taller partition.

5 Paths
=======

After repair no endpoint fails at either level. The endpoints nearest to
failing were listed from each checkpoint database with ``find_timing_paths
-corner slow -path_delay max -endpoint_path_count 1 -slack_max`` and
grouped by unit. At the partition's global route 268 endpoints have less
than 0.8 ns:

.. table:: Partition endpoints below 0.8 ns at 7_grt

   ============== ========= ======== ==================================================================
   Unit           Endpoints Worst    Worst path
   ============== ========= ======== ==================================================================
   u_fir          158       +0.471   ``current_tap[4][2]`` to ``partial_low[4][21]``
   u_correction   103       +0.490   ``taps_pipe[5][32]`` to ``skew_low[3][18]``
   spare flops    5         +0.629   ``func_rst_n`` to the spare flops' reset (recovery)
   u_clock_gate   1         +0.664   ``scan_en`` to ``u_clock_gate.u_gate/SCE``
   u_unpacker     1         +0.671   ``seg_valid`` to ``reserved_words[8]``
   ============== ========= ======== ==================================================================

At the top's clock tree 173 endpoints have less than 0.5 ns. Of them 89
are in ``u_merge`` (``m_axis_tready`` to ``m_axis_tdata[19]``, +0.234 ns in
the stage's report), 38 in ``u_regs`` (``u_chan3/cfg_ack`` to
``resp_data[15]``, +0.246 ns), 17 are the merge's clock gates
(``m_axis_tready`` to their enable, from +0.342 ns) and one is
``s_axis_tready`` (+0.442 ns). At placement the worst top path is the read
of the output buffer SRAM ``u_merge.g_bank[0]`` into ``read_word[9]``
(+0.007 ns, ideal clocks).

The paths that the 2.0 ECO relies on fail only in the 2.0 layout. Timed
under the tree's 6.25 ns constraints, the final 2.0 partition database
(with its SPEF) has 42 failing endpoints, WNS -0.346 ns and TNS -4.673 ns,
33 in ``u_fir`` (worst ``history[8][0]`` to ``partial_low[8][21]``) and 9
in ``u_correction`` (worst ``skew_pair[1][3]`` to ``out_data[8]``). A
layout made at 6.25 ns repairs the same FIR and correction paths, so they
need no retiming for the area estimate.

6 Rows
======

A row adds 3,006.46 um2 of core, or 1,682.1 um2 of cell area at the target
of 55.95%. ``scripts/outline_rows.py`` takes the outline and target from
the partition's settings and the die-area ceilings from the limits files,
and gives the least whole number of rows for a cell area with the 32
spare groups in. It was run as follows, with ``--area`` and ``--add``
taking each basis below:

::

   python3 scripts/outline_rows.py --settings flow/eq_channel/settings.mk \
       --channel-limits signoff/eq_channel.limits.toml \
       --top-limits signoff/urial_eq.limits.toml --top-die 3360.48 1674.54 \
       --area 588738.7 --add 1389.8 --flops -704 -176 192 --flop-area 63.504

The 2.0 final area plus the growth at global routing gives these figures:

.. table:: Rows from the measured growth

   ==================================================== ============ =====
   Basis                                                Area (um2)   Rows
   ==================================================== ============ =====
   2.0 final + 1,390 (downsizing repeated)              590,128.5    1
   the same + 3,351 (2.0 downsizing not repeatable)     593,479.7    3
   this run's ECO, downsized, 32 groups                 590,360.7    1
   ==================================================== ============ =====

The margins are small (0.04 and 0.19 of a row), and placement moves the
area by up to 550 um2 from one outline to the next (595,149 to
595,702 um2 at global routing), so each case was tried with the flow on a
taller outline. ``CHANNEL_DIE_AREA`` and ``CHANNEL_CORE_AREA`` were given on
the command line, each trial in a build folder of its own
(``EQ_CHANNEL_BUILD=build/eq_channel_rN``), through ``final-eq_channel``.
For the cases without downsizing ``CHANNEL_DOWNSIZE_SLACK=100`` kept every
timed cell at its size. The tie-cell merge ran in every case.

.. table:: Trial outlines

   ====== ============ ============= ============= ============ ======= ============ ============
   Rows   Downsizing   7_grt (um2)   After ties    Final (um2)  Groups  Utilization  Setup, hold
                                     (um2)                                           (ns)
   ====== ============ ============= ============= ============ ======= ============ ============
   0      yes          595,149       593,472       (590,361)    24      stopped      
   1      yes          595,695       594,019       590,348      29      55.943%      +0.476 +0.054
   2      yes          595,309       593,645       592,103      32      55.950%      +0.476 +0.049
   3      no           595,695       594,019       593,757      31      55.947%      +0.534 +0.066
   4      no           595,702       594,011       594,011      32      55.813%      +0.583 +0.042
   ====== ============ ============= ============= ============ ======= ============ ============

On the 2.0 outline the ECO removed groups down to its least count of 24,
still missed the target and stopped without a checkpoint, so that row
gives its area after downsizing with 32 groups in parentheses. On the
other outlines it removes groups until the target is met. The 1-row trial
needed 590,898 um2 with 32 groups against 590,422 um2 allowed, and the
3-row trial 593,941 um2 against 593,787 um2. Setup is the slow corner's and hold the
fast corner's, both extracted. The 2-row partition database was also used
for a top trial (``URIAL_BUILD=build/urial_eq_r2``) through routing. Its
floorplan reads 3,360.48 x 1,682.10 um with the band at 301.30 um from
1,360.80 um, and its setup is +0.201 ns at the tree and +0.096 ns at global
routing, with no failing endpoint.

7 Flop-count changes
====================

One scan flop with reset after placement (``sg13g2_sdfrbpq_1``,
16.80 x 3.78 um, 2,903 of the partition's 2,967 flops) is 63.504 um2. The
table gives the rows for the changes that the retiming plan may bring, per
partition, from the 32-group areas of the 1-row trial (with downsizing) and
of the 3-row trial (without). The figures count the flop cell alone, and
tree and hold cells for new flops come on top.

.. table:: Rows by flop-count change of the partition

   ======== ====================== ======================
   Flops    With downsizing        Without downsizing
   ======== ====================== ======================
   0        2                      4
   -704     0 (51.91%)             0 (52.20%)
   -176     0 (55.09%)             0 (55.38%)
   +192     9                      11
   ======== ====================== ======================

The ceiling of 17 rows is reached at about +416 flops with downsizing and
+368 without. At the top the same changes move the band's utilization by
-6.2, -1.5 and +1.7 points from the routed 57.7%.

The script was run on bad inputs. A report without a cell area line
(``7_grt.timing.rpt``) stops it with ``FAIL: ... expected one cell area
line, found 0`` and exit 2, and an area of 625,000 um2 prints ``ABOVE THE
CEILING: 22 rows against 17`` and exits 1.

8 Not run
=========

No retiming was tried in a build copy, since no path fails after repair.
The partition of the tree was not taken through ``final-eq_channel`` on the
2.0 outline, where its ECO stops. The top was not taken through its ECO
rounds, and neither level's layout of this run went through sign-off, so
every slack here is the flow's own. In release 2.0 sign-off read 0.075 ns
less setup slack on the partition than the flow's final figure. The top was
not laid out against a partition of the tree on the 2.0 outline, only
against the 2.0 partition and the 2-row trial.
