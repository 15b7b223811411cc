.. ============================================================================
.. speed-2.rst
.. Trial layouts of the retiming plan timed flat
.. ============================================================================

=======================================================================
Run speed-2: trial layouts of the retiming plan timed flat at 6.25 ns
=======================================================================

1 Result
========

The top with the four retiming changes of run ``retime-1`` and the 2-row
partition of run ``area-1`` were taken through the final stage at both
levels, the top with both ECO rounds, and timed at 6.25 ns by the project's
timing study on extracted corner parasitics. No endpoint fails setup, hold,
recovery or removal at either level or flat, in any mode or at either
corner. Flat, the worst setup slack is +0.387 ns (``m_axis_tready`` into the
prefetch count), the worst hold at the fast corner +0.018 ns
(``s_axis_tuser`` into the scheduler's input register) and the worst
recovery +0.623 ns. The release 2.0 layouts failed by 0.580 ns at 463
endpoints and by 0.130 ns of recovery at 21 (run ``speed-1``).

The three kinds of path that the plan leaves to the layout pass flat. The
command bus and BIST broadcast into ``u_chan3`` keep +0.456 and +1.163 ns,
the clears of partition 3 keep +0.768 ns of recovery, and the top's clock
gate enables keep +0.582 ns.

The project's flat timing check fails on this layout, although every path
passes, because the flops of ``u_chan2`` arrive 0.160 ns ahead of the top's
registers at the slow corner, where the plan relies on 0.1 ns. Section 8
gives the cause. Two more placement seeds of the top, laid out for
comparison, balance within 0.080 ns, and one of them fails the same check
by 1 ps of hold at the new ``input_ready`` flop (Section 11).

2 Build
=======

The trial RTL is the diff of run ``retime-1`` with all four items, applied
to ``rtl/`` in this worktree for the run and not committed. Both levels
were synthesized again. The partition's netlist equals that of run
``area-1`` byte for byte, and the top's equals that of the items 1-4 step
of run ``retime-1``.

The partition RTL is unchanged by the trial, so the 2-row trial build of
run ``area-1`` (its folder ``eq_channel_r2``) was copied into
``build/eq_channel``. Make took it with the same outline overrides, since
every stage stamp came out equal, and no stage ran again. Its corner SPEFs and
final views were then written in the order of the ``signoff`` target,
without its GDS step. The top was laid out on those views, which carry the
``READY`` mark, through both ECO rounds, the final stage and its corner
SPEFs. Its floorplan reads a die of 3,360.48 x 1,682.10 um.

Every command ran with ``THREADS=8``, and the route stages with
``CHANNEL_ROUTE_THREADS=8`` and ``URIAL_ROUTE_THREADS=8``, the settings'
own value given on the command line. Corner extraction ran on the
settings' 4 threads and the study in two sessions of 4 side by side. No
committed setting was changed. Every make call that reads the partition's
stages was given its outline, as in run ``area-1``. The commands were
these:

::

   git apply <diff of run retime-1>
   make synth-eq_channel THREADS=8
   make synth-urial_eq THREADS=8
   cp -a <build folder of run area-1>/eq_channel_r2 build/eq_channel
   make final-eq_channel THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34"
   make spef-eq_channel THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34"
   env -u URIAL_CHANNEL_DB make abstract-eq_channel THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34"
   env -u URIAL_CHANNEL_DB make final-urial_eq spef-urial_eq THREADS=8 \
       URIAL_ROUTE_THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34"
   make speed-study SPEED_BUILD=build SPEED_OUT=build/speed2 SPEED_LABEL=speed-2 \
       SPEED_CSV=runs/speed-2-groups.csv THREADS=8
   env -u URIAL_CHANNEL_DB make check-flat-timing THREADS=8 \
       URIAL_ROUTE_THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34"

After the last run of Section 11, ``rtl/`` was restored with ``git
checkout rtl/``. The stages took the wall times below, read from the make output and the
times of the stage logs.

.. table:: Wall time by stage

   ============================================= ========
   Stage                                         Time (s)
   ============================================= ========
   synthesis, partition and top                  5.5, 3.5
   partition through final (copied, none redone) 1.4
   partition corner SPEFs                        17.6
   partition views and the top's own views       13.8
   top floorplan, scan swap and power grid       2
   top global and detailed placement             6
   top clock tree                                8
   top routing                                   11
   extraction of the routed top, three corners   20
   ECO round 1 and its extraction                26
   ECO round 2                                   5
   final stage, its extraction and corner SPEFs  19
   timing study, 24 sessions                     44.9
   flat timing check                             18.8
   ============================================= ========

The partition of run ``area-1`` had taken 2 min 48 s from floorplan to
final at 6 threads.

3 Summary at 6.25 ns
====================

The study timed each level and the block flat in func, mbist, shift and
capture at the slow and fast corners. The constraints of func and mbist
are the same, and so is every figure, so mbist is left out of the table.
Setup includes output ports, and recovery and removal are counted apart.

.. table:: Worst slack and failing endpoints of the trial (ns)

   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====
   Level   Mode    Corner Setup   TNS   Fails Hold   Fails Recovery Fails Removal Fails
   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====
   channel func    slow   +0.396  0     0     +0.131 0     +0.434   0     +0.411  0
   channel func    fast   +2.287  0     0     +0.030 0     +2.302   0     +0.107  0
   channel shift   slow   +26.808 0     0     +0.131 0     +26.684  0     +0.411  0
   channel shift   fast   +28.537 0     0     +0.030 0     +28.552  0     +0.107  0
   channel capture slow   +26.707 0     0     +0.131 0     +26.684  0     +0.411  0
   channel capture fast   +28.463 0     0     +0.030 0     +28.552  0     +0.107  0
   top     func    slow   +0.359  0     0     +0.195 0     +1.266   0     +0.723  0
   top     func    fast   +1.589  0     0     +0.038 0     +4.130   0     +0.243  0
   top     shift   slow   +27.097 0     0     +0.195 0     +45.179  0     none    0
   top     shift   fast   +28.690 0     0     +0.038 0     +48.140  0     none    0
   top     capture slow   +24.351 0     0     +0.195 0     +45.179  0     none    0
   top     capture fast   +27.696 0     0     +0.038 0     +48.140  0     none    0
   flat    func    slow   +0.387  0     0     +0.129 0     +0.623   0     +0.723  0
   flat    func    fast   +1.581  0     0     +0.018 0     +3.837   0     +0.243  0
   flat    shift   slow   +27.234 0     0     +0.129 0     +44.754  0     none    0
   flat    shift   fast   +28.670 0     0     +0.018 0     +47.899  0     none    0
   flat    capture slow   +22.348 0     0     +0.129 0     +44.754  0     none    0
   flat    capture fast   +26.834 0     0     +0.018 0     +47.899  0     none    0
   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====

The figures of mode func are compared with those of the release 2.0
layouts below.

.. table:: Release 2.0 (run speed-1) and the trial, mode func (ns)

   ====================================== ================ ==============
   Figure                                 Release 2.0      Trial
   ====================================== ================ ==============
   partition setup, slow (failing)        -0.421 (61)      +0.396 (0)
   partition TNS, slow                    -8.612           0
   top setup, slow (failing)              -0.580 (212)     +0.359 (0)
   top TNS, slow                          -41.548          0
   flat setup, slow (failing)             -0.580 (463)     +0.387 (0)
   flat TNS, slow                         -78.650          0
   flat hold, fast                        +0.022           +0.018
   flat recovery, slow (failing)          -0.130 (21)      +0.623 (0)
   flat removal, slow and fast            +0.797, +0.269   +0.723, +0.243
   flat setup, fast                       +1.428           +1.581
   least setup of shift and capture, flat +21.886          +22.348
   ====================================== ================ ==============

The study wrote no failing group, so ``runs/speed-2-groups.csv`` holds its
header alone.

4 Groups of release 2.0
=======================

Each group that failed in run ``speed-1`` was found again among the flat
endpoint records of mode func at the slow corner, by its capturing
registers or pins, with a short script in the build folder that is not
kept in the project. The release 2.0 figures are the flat ones of run
``speed-1``, and a partition's groups are counted in one copy, since they
are the same in all four. The worst path of each group in the trial is
given below.

.. table:: Failing groups of release 2.0, flat at 6.25 ns (ns)

   ========================================= ========= ======= ======= =====================================================
   Group                                     2.0 ends  2.0 WNS Trial   Worst path of the trial
   ========================================= ========= ======= ======= =====================================================
   merge output register and TLAST           56        -0.580  +0.544  ``u_merge.grant_index[1]`` to ``m_axis_tdata[27]``
   ``u_chan3`` SRAM wrappers' BIST registers 16        -0.561  +1.163  ``u_mbist.bist_addr[5]`` to ``u_fir.u_sram.bist_address[5]``
   register read response                    46        -0.560  +0.709  ``u_regs.cfg_req[1]`` to ``resp_data[14]``
   top clock gate enables                    9         -0.443  +0.582  ``m_axis_tready`` to ``clockgate$_8/GATE``
   FIR multiplier (stage 2)                  35        -0.421  +0.406  ``u_fir.history[4][2]`` to ``partial_high[4][20]``
   scheduler wake count                      3         -0.406  +1.519  ``u_scheduler.open[0]`` to ``g_channel[2].wake_count[0]``
   ``u_chan3`` coefficient command           13        -0.373  +0.456  ``u_regs.cfg_select`` to ``cfg_command_wdata[1]``
   output FIFO write, tag rows, prefetch     55        -0.310  +0.800  ``u_merge.grant_index[0]`` to ``tag_row[45][23]``
   scheduler channel register                16        -0.293  +0.471  ``u_chan2/u_unpacker.reserved_words[6]`` to
                                                                       ``g_channel[2].channel_data[20]``
   FIR last adder (stage 5)                  3         -0.210  +0.627  ``u_fir.group_total[0][1]`` to ``out_data[30]``
   skew filter (stage 3)                     15        -0.186  +0.396  ``u_correction.skew_pair[1][6]`` to ``out_data[2]``
   register access wake                      4         -0.168  +1.099  ``u_scheduler.g_channel[3].channel_valid`` to
                                                                       ``u_regs.cfg_wake[2]``
   ``s_axis_tready``                         1         -0.146  +1.112  ``u_scheduler.input_ready`` to the port
   resets into partition 3 (recovery)        21        -0.130  +0.768  ``u_func_reset_sync.second_stage`` to a spare flop
   ``m_axis_tready``                         2         -0.076  +0.387  the port to ``u_merge.prefetch_count[2]``
   skew filter (stage 2), FIR adder (stage   8         -0.079  +0.475  ``u_correction.skew_low[3][0]`` to
   4), credit count                                                    ``skew_pair[1][24]``
   ========================================= ========= ======= ======= =====================================================

The merge's groups gain about 1.1 ns, because the beat select now starts
at the registered grant. The partition's groups keep +0.396 ns or more,
as the plan expects of the repair at 6.25 ns without retiming.

5 Paths met by the layout
=========================

The plan meets three kinds of path by the layout rather than by the RTL
(specification, Section 15.4). Each was timed flat. The table gives the
worst setup or recovery at the slow corner and the worst hold or removal
at the fast corner, in mode func, with the figure of release 2.0 and the
plan's estimate.

.. table:: The plan's layout-met paths, flat (ns)

   ========================================== ============= ================ ============= =============
   Kind                                       Release 2.0   Plan's estimate  Trial, slow   Trial, fast
   ========================================== ============= ================ ============= =============
   command bus, ``u_regs`` into ``u_chan3``   -0.373        +0.079, global   +0.456        +0.689 hold
   (161 ends)                                               route
   BIST broadcast, ``u_mbist`` into           -0.561        +0.079, global   +1.163        +0.611 hold
   ``u_chan3`` (42 ends)                                    route
   clears of ``u_chan3`` (524 ends)           -0.130        checked flat     +0.768        +0.855
                                              (21 fail)                      recovery      removal
   top clock gate enables (402)               -0.443        pass after       +0.582        +0.223 hold
                                              (9 fail)      repair
   ========================================== ============= ================ ============= =============

The command bus path runs from ``u_regs.cfg_select`` through four buffers
and an and2, four repeaters across the band (buf_1, two buf_2 and a buf_4)
and the partition's input buffer, a dlygate4sd2_1 of 0.717 ns, into
``cfg_command_wdata[1]``. The BIST path runs from ``u_mbist.bist_addr[5]``
through four buf_1 repeaters of 0.52 to 0.74 ns each and three cells
inside the partition. The other partitions keep +0.800 ns or more on the
command bus and +1.392 ns or more on the BIST broadcast.

The functional clear reaches the spare flops of ``u_chan3`` through the
test-mode bypass mux, seven buffers at the top and thirteen in the
partition, two of them hold buffers, where release 2.0 had 28 buffers on
the worst path. The core reset into ``u_chan3`` keeps +0.841 ns. At the
top, with the partition as a view, the ``func_rst_n`` and ``core_rst_n``
pins of ``u_chan3`` keep +0.769 and +0.843 ns (2.0: -0.060 and -0.129).
The worst flat recovery of the block, +0.623 ns, is the core reset into
``u_chan0/clock_enable``.

Every path into a top clock gate enable passes. The worst of those from
the scheduler starts at ``u_scheduler.open[0]`` (+0.880 ns), and the path
that failed worst in release 2.0, from ``u_scheduler.credit[3][0]``, keeps
+1.602 ns with the gate clocked 0.70 ns ahead of the launching flop. The
nine enables that ``m_axis_tready`` reaches are the worst (+0.582 ns). The
scheduler's paths were listed with a query session in the build folder
that loads the flat block as the study does.

6 Ready signals
===============

The ready signals were timed as ports at the top and flat. The table
compares them with release 2.0.

.. table:: Ready signals, mode func (ns)

   =============================== =========== =========== ============= =============
   Figure                          2.0, top    2.0, flat   Trial, top    Trial, flat
   =============================== =========== =========== ============= =============
   ``s_axis_tready`` setup, slow   -0.128      -0.146      +1.370        +1.112
   ``s_axis_tready`` hold, fast    +0.128      +0.112      +0.471        +0.391
   ``m_axis_tready`` endpoints     124         124         21            21
   ``m_axis_tready`` setup, slow   -0.089      -0.076      +0.359        +0.387
   ``m_axis_tready`` hold, fast    +0.083      +0.063      +0.168        +0.148
   =============================== =========== =========== ============= =============

``s_axis_tready`` now leaves the ``input_ready`` flop (sdfrbpq_2) through a
buf_4 and the output buffer, 1.675 ns after the flop's clock. The flop's
output carries 156 fF of wire and pins to the buffer and takes 0.72 ns. The
plan expects about 2 ns of slack from the +2.067 ns of items 1 to 3 in run
``retime-1``. With all four items that run found +1.177 to +2.359 ns over
three seeds at global route, and the trial keeps +1.112 ns flat on seed 1
and +1.679 and +2.096 ns on seeds 2 and 3.

``m_axis_tready`` reaches 21 endpoints, the 12 flops and 9 gate enables of
the plan. Its worst path passes nine cells, six of them logic, into
``u_merge.prefetch_count[2]``, and is the worst setup path of the block.

7 SRAMs
=======

Each SRAM's read path runs from its clock pin through A_DOUT to the flop
that captures it, and the lead is the SRAM clock's arrival ahead of its
facing flops. The table gives setup at the slow corner and hold at the
fast corner, in mode func, flat. All partition copies give the same
figures, and ``u_chan3`` is shown.

.. table:: SRAM paths at 6.25 ns, setup slow and hold fast, flat (ns)

   ======================= ============ =============== ============= ============= ============= ============= ===========
   SRAM                    Lead, slow   Read            A_ADDR        A_DIN         A_MEN, A_WEN, BIST inputs   Lead, fast
                                                                                    A_REN
   ======================= ============ =============== ============= ============= ============= ============= ===========
   u_correction (256x64)   0.593-0.641  +0.715 / +1.498 +3.977/+0.124 +4.511/+0.030 +2.951/+0.361 +2.810/+0.057 0.271-0.284
   u_fir (256x48)          0.576-0.624  +0.588 / +1.549 +2.744/+0.209 +4.074/+0.096 +2.403/+0.370 +2.870/+0.071 0.250-0.267
   u_unpacker (256x32)     0.611-0.663  +0.785 / +1.481 +2.867/+0.098 +3.696/+0.043 +2.011/+0.334 +4.162/+0.040 0.269-0.295
   u_merge g_bank[0]       0.576-0.694  +0.610 / +1.477 +1.587/+0.180 +1.366/+0.155 +1.251/+0.323 +2.409/+0.159 0.263-0.330
   u_merge g_bank[1]       0.534-0.652  +0.685 / +1.505 +1.043/+0.277 +1.384/+0.160 +1.010/+0.553 +2.429/+0.160 0.224-0.290
   ======================= ============ =============== ============= ============= ============= ============= ===========

The output buffers' read paths keep +0.610 and +0.685 ns, where release
2.0 kept +0.037 and +0.122 ns. A_DOUT now drives ``read_word`` directly,
and the read takes 5.56 ns from the SRAM clock against 6.01 ns through a
buf_1 in 2.0. The output buffers' A_DIN, which failed by up to 0.310 ns in
2.0, keeps +1.366 ns from the registered grant. Every lead lies in the
0.44 to 0.76 ns window. Only the unpacker SRAM's leads lie within the
plan's aim of 0.6 to 0.76 ns, and the least leads of the others are 0.534
to 0.593 ns.

8 Flat clock balance
====================

The project's flat check (``make check-flat-timing``) read the same final
netlists and corner SPEFs. Its timing passes, with +0.396 ns of setup and
+0.017 ns of hold, and it fails on the clock balance of ``u_chan2``:

::

   Corner Level     Flops     Mean  Less top
   slow   top        3919    2.721
   slow   u_chan0    2969    2.656    -0.064
   slow   u_chan1    2969    2.748    +0.027
   slow   u_chan2    2969    2.561    -0.160
   slow   u_chan3    2969    2.676    -0.045
   fast   top        3919    1.128
   fast   u_chan0    2969    1.115    -0.012
   fast   u_chan1    2969    1.151    +0.023
   fast   u_chan2    2969    1.085    -0.043
   fast   u_chan3    2969    1.129    +0.001
     slow: the flops of u_chan2 arrive -0.160 ns from the top's registers, more than 0.1 ns
   FAIL flat timing

At the clock tree the balance step moved the clock pin of ``u_chan2`` to
a tap on the second level of the top's tree, ``clknet_1_0_0_core_clk``,
with a dlygate4sd2_1, which the placement estimate gave as +0.049 ns slow
and -0.049 ns fast. On extracted wires the first ECO round found the same
tap and cell 0.141 ns early at the slow corner, and the next larger cell
0.177 ns late:

::

   balance u_chan2 clknet_1_0_0_core_clk sg13g2_dlygate4sd2_1: -0.141 slow, -0.056 fast
   balance u_chan2 clknet_1_0_0_core_clk sg13g2_dlygate4sd3_1: 0.177 slow, 0.082 fast

The ECO sizes the cell on the tap chosen before routing and does not
move the tap, so it kept the smaller miss. The estimate of this tap was
0.19 ns later than its extracted wire. The 400 um reach of the balance
setting was set to keep out errors of this kind, and this tap lies within
it. On seeds 2 and 3 the balance step kept ``u_chan2`` on a third-level
tap like the other partitions, and every partition stays within 0.080 ns
(Section 11).

Timing passes with this imbalance, so the paths into and out of
``u_chan2`` carry it. Neither a finer step of delay cells nor an ECO that
may change the tap was tried.

9 Hold
======

No hold or removal check fails in any mode, level or corner. The worst
hold at the fast corner is +0.030 ns in the partition
(``cfg_command_wdata[47]`` into the correction SRAM's A_DIN), +0.038 ns at
the top and +0.018 ns flat, both ``s_axis_tuser[9]`` into
``u_scheduler.input_user[9]``. Release 2.0 gave +0.022, +0.056 and
+0.022 ns. The study reads the SPEF before the constraints and again after
them, and the flat check reads the constraints first, so the two pick
different reference registers for the port budgets (run ``speed-1``).
They agree within 1 ps on this seed.

10 Area and spare groups
========================

The partition is that of the 2-row trial of run ``area-1``. It holds
592,103 um2 of cells (22,428 cells) on a core of 1,058,274 um2, 55.950%
against the target of 55.950%, with all 32 spare groups. Its own final
report reads +0.476 ns of setup at the slow corner and +0.049 ns of hold
at the fast corner on the nominal extraction. The study reads +0.396 ns on
the slow corner's extraction, whose capacitance is 12% above nominal.

The top's final stage holds 422,345 um2 of cells (18,343 cells), 58.2% of
the band's rows of 725,370 um2, against 422,216 um2 and 58.2% in release
2.0. The flow's own figures at the slow corner were +0.295 ns at the
tree, +0.408 ns after routing and +0.399 ns after both ECO rounds, which
added 318 and 87 cells. Routing ended without overflow, router markers or
antenna violations.

11 Three placement seeds
========================

To tell whether the balance miss belongs to this placement, the top was
laid out again with ``URIAL_PLACE_SEED=2`` and ``3`` on the same partition,
each in a build folder of its own, and timed by the study and the flat
check in the same way. Seed 1 is the settings' own seed and the layout of
the sections above. Seed 2 was run as follows, and seed 3 with ``s3`` and
``3`` in place of ``s2`` and ``2``:

::

   env -u URIAL_CHANNEL_DB make final-urial_eq spef-urial_eq THREADS=8 \
       URIAL_ROUTE_THREADS=8 CHANNEL_ROUTE_THREADS=8 \
       CHANNEL_DIE_AREA="0 0 800.16 1338.12" CHANNEL_CORE_AREA="2.40 3.78 797.76 1334.34" \
       URIAL_BUILD=build/urial_eq_s2 URIAL_PLACE_SEED=2
   mkdir -p build/seed2
   ln -s ../eq_channel build/seed2/eq_channel
   ln -s ../urial_eq_s2 build/seed2/urial_eq
   make check-flat-timing THREADS=8 TIMING_SPEF_RULES= CHECK_BUILD=build/scripts_s2 \
       TIMING_TOP_NETLIST=build/urial_eq_s2/final/urial_eq.v \
       TIMING_TOP_SLOW_SPEF=build/urial_eq_s2/final/urial_eq_slow.spef \
       TIMING_TOP_FAST_SPEF=build/urial_eq_s2/final/urial_eq_fast.spef
   make speed-study SPEED_BUILD=build/seed2 SPEED_OUT=build/speed2_s2 \
       SPEED_LABEL=speed-2-seed2 THREADS=8

Each top took about 1.5 min, and each study 40 s. The table compares the
three seeds.

.. table:: The trial over three placement seeds of the top (ns)

   =========================================== =============== =============== ===============
   Figure                                      Seed 1          Seed 2          Seed 3
   =========================================== =============== =============== ===============
   top final setup, flow's own, slow           +0.399          +0.477          +0.357
   top cell area (um2)                         422,345         419,981         428,654
   flat setup, slow                            +0.387          +0.301          +0.302
   flat hold, fast                             +0.018          +0.011          +0.030
   flat recovery, slow                         +0.623          +0.812          +0.252
   command bus into ``u_chan3``                +0.456          +0.319          +0.360
   BIST broadcast into ``u_chan3``             +1.163          +1.289          +0.643
   clears of ``u_chan3``, recovery             +0.768          +0.948          +0.252
   top clock gate enables                      +0.582          +0.789          +0.512
   ``s_axis_tready``, flat                     +1.112          +1.679          +2.096
   ``m_axis_tready``, flat                     +0.387          +0.732          +0.476
   output buffers' reads                       +0.610, +0.685  +0.461, +0.688  +0.429, +0.634
   output buffers' leads, slow                 0.534-0.694     0.576-0.699     0.452-0.652
   flat check, setup and hold                  +0.396, +0.017  +0.301, +0.030  +0.252, -0.001
   flat check, largest imbalance, slow / fast  -0.160 / -0.043 -0.049 / -0.036 +0.064 / -0.080
   flat check                                  FAIL, balance   PASS            FAIL, hold
   =========================================== =============== =============== ===============

No endpoint fails in the study on any seed. On seed 3 the flat check
fails hold by 0.001 ns from ``s_axis_tvalid`` into
``u_scheduler.input_ready``, the flop that the trial adds for
``s_axis_tready``. The study reads +0.046 ns on the same path, because it
counts the input delay from another reference register (Section 9). That
input takes one buffer and three logic cells to the flop and no hold
delay. Seed 3 also keeps only +0.252 ns of recovery on the functional
clear into the spare flops of ``u_chan3``, and its output buffers' least
lead is 0.452 ns.

12 Not run
==========

The GDS of either level and the sign-off command were not run, so every
figure here is the study's, the flat check's or the flow's own. In release
2.0 sign-off read 0.075 ns less setup on the partition than the flow. The
typical corner, the merged mode, path-based analysis and crosstalk were
not timed. The flat sessions read one partition SPEF for all four copies.
The partition was not laid out again but copied from run ``area-1``. The
equivalence checker, the port comparison and the testbench were not run on
the trial's netlists, and the scan, capture, power, IR drop, BIST and SRAM
lead scripts were not run on these layouts. The balance miss of seed 1 was
not mended, and the check's hold miss of seed 3 was not examined beyond
its path. The trial's RTL is not committed, and ``rtl/`` of this branch is
that of release 3.0's tree.
