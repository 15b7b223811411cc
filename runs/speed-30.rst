.. ============================================================================
.. speed-30.rst
.. Timing study of the release 3.0 final layouts
.. ============================================================================

===========================================================
Run speed-30: timing study of the 3.0 final layouts
===========================================================

1 Result
========

The final databases of release 3.0 (run ``closure-30``) were timed by the
project's timing study at each level and flat, in func, mbist, shift and
capture, at the slow and fast corners, on the corner SPEFs that sign-off
and the flat check read. No endpoint fails setup, hold, recovery or
removal in any session. Flat, the worst setup slack is +0.296 ns (from
``u_merge.write_pointer[6]`` into ``u_merge.m_axis_tdata[30]``), the worst
hold at the fast corner +0.027 ns (``cfg_command_wdata[49]`` into the
correction SRAM's ``A_DIN[49]`` in every partition) and the worst recovery
+0.357 ns (the core reset into ``u_chan3/clock_enable``).

The run gives the figures that the flat check does not print: the worst
path of each group of the retiming plan, the SRAM read paths with their
terms (design review R32), the ready signals, the clears and the root gate
enables. The study's flat setup differs from the flat check's +0.287 ns by
the reference register of the port budgets, which the two pick in a
different order of reading (run ``speed-1``).

2 Build
=======

The study read the final netlists, corner SPEFs and partition views of the
3.0 build in place and wrote only into this worktree's build folder. The
final netlists had the MD5 sums below (partition written at 10:47, top at
10:50 UTC).

::

   6bc2f4da955419b749e5d2800e3dc54f  eq_channel.v
   62a3098158275f6b4c96b36e5aec121f  urial_eq.v
   bfcba09f4a9be6fd18854421a6240c72  eq_channel_slow.spef
   02e79053566bed932350bec1315ff820  urial_eq_slow.spef

The command was the following, with two sessions of one thread side by
side. The 24 sessions took about 80 s.

::

   make speed-study SPEED_BUILD=<3.0 build folder> SPEED_OUT=build/speed-30 \
       SPEED_LABEL=speed-30 SPEED_CSV=build/speed-30/groups.csv THREADS=2

The study wrote no failing group, so ``runs/speed-30-groups.csv`` holds its
header alone.

3 Summary
=========

The constraints of func and mbist are the same, and so is every figure, so
mbist is left out of the table. Setup includes output ports, and recovery
and removal are counted apart.

.. table:: Worst slack of the 3.0 layouts at 6.25 ns (ns)

   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====
   Level   Mode    Corner Setup   TNS   Fails Hold   Fails Recovery Fails Removal Fails
   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====
   channel func    slow   +0.410  0     0     +0.146 0     +0.034   0     +0.557  0
   channel func    fast   +2.269  0     0     +0.027 0     +1.387   0     +0.163  0
   channel shift   slow   +26.724 0     0     +0.146 0     +17.534  0     +0.557  0
   channel shift   fast   +28.519 0     0     +0.027 0     +18.887  0     +0.163  0
   channel capture slow   +26.390 0     0     +0.146 0     +17.534  0     +0.557  0
   channel capture fast   +28.372 0     0     +0.027 0     +18.887  0     +0.163  0
   top     func    slow   +0.296  0     0     +0.313 0     +1.266   0     +0.769  0
   top     func    fast   +1.557  0     0     +0.088 0     +4.071   0     +0.259  0
   top     shift   slow   +26.908 0     0     +0.313 0     +43.812  0     none    0
   top     shift   fast   +28.699 0     0     +0.088 0     +47.517  0     none    0
   top     capture slow   +23.459 0     0     +0.313 0     +43.812  0     none    0
   top     capture fast   +27.301 0     0     +0.088 0     +47.517  0     none    0
   flat    func    slow   +0.296  0     0     +0.143 0     +0.357   0     +0.769  0
   flat    func    fast   +1.574  0     0     +0.027 0     +3.661   0     +0.259  0
   flat    shift   slow   +26.857 0     0     +0.143 0     +43.119  0     none    0
   flat    shift   fast   +28.657 0     0     +0.027 0     +47.208  0     none    0
   flat    capture slow   +21.087 0     0     +0.143 0     +43.119  0     none    0
   flat    capture fast   +26.267 0     0     +0.027 0     +47.208  0     none    0
   ======= ======= ====== ======= ===== ===== ====== ===== ======== ===== ======= =====

The partition's recovery of +0.034 ns is the core reset into
``clock_enable`` against the 60% of the period that its constraints now
leave outside (run ``closure-30``). The same budget gives 30 ns outside in
shift and capture, so the partition's recovery there is +17.534 ns where
release 2.0 kept more than 26 ns.

4 Groups of the retiming plan
=============================

Each group of the plan (specification, Section 15.4) was found among the
flat endpoint records of mode func at the slow corner, by its capturing
registers or, for ``m_axis_tready``, its start, with a short script in the
build folder that is not kept in the project. A partition's groups are the
same in all four copies. The expected slack with all four changes and the
trial's flat figure (run ``speed-2``) stand beside the 3.0 figure.

.. table:: Groups of the plan, flat, func, slow corner (ns)

   ========================================= ============ ======== ======== ===============================================
   Group                                     Expected     Trial    3.0      Worst path of 3.0
   ========================================= ============ ======== ======== ===============================================
   merge output register and TLAST           +0.597       +0.544   +0.296   ``u_merge.write_pointer[6]`` to
                                                                            ``m_axis_tdata[30]``
   output FIFO write, tag rows, prefetch     +0.924       +0.800   +0.683   ``u_merge.write_pointer[6]`` to
                                                                            ``prefetch_data[1][33]``
   ``m_axis_tready``                         +0.167       +0.387   +0.332   the port to ``u_merge.prefetch_count[2]``
   ``s_axis_tready``                         +1.177       +1.112   +2.005   ``u_scheduler.input_ready`` to the port
   register read response                    +0.808       +0.709   +0.304   ``u_chan3/u_fir.cfg_ack`` to
                                                                            ``u_regs.resp_data[46]``
   FIR multiplier (stage 2)                  +0.471       +0.406   +0.413   ``u_fir.current_tap[2][2]`` to
                                                                            ``partial_low[2][21]``
   FIR adders (stages 4 and 5)               +0.471       +0.557   +0.546   ``u_fir.product[10][2]`` to
                                                                            ``group_total[2][28]``
   skew filter (stages 2 and 3)              +0.471       +0.396   +0.410   ``u_correction.skew_low[3][0]`` to
                                                                            ``skew_pair[1][24]``
   BIST broadcast into the partitions        +0.079       +1.163   +0.987   ``u_mbist.bist_mode`` to
                                                                            ``u_chan0/u_unpacker.u_sram.bist_address[7]``
   coefficient command                       +0.079       +0.456   +0.353   ``u_regs.cfg_select`` to
                                                                            ``u_chan3/cfg_command_wdata[59]``
   clears of the partitions, recovery        +0.079       +0.768   +0.357   ``u_core_reset_sync.second_stage`` to
                                                                            ``u_chan3/clock_enable``
   top clock gate enables                    none failing +0.582   +0.354   ``u_scheduler.input_dest[0]`` to
                                                                            ``clockgate$_351/GATE``
   scheduler wake count                      none failing +1.519   +1.028   ``u_scheduler.input_dest[0]`` to
                                                                            ``g_channel[3].wake_count[0]``
   scheduler channel register                none failing +0.471   +0.359   ``u_chan0/u_unpacker.reserved_words[6]`` to
                                                                            ``g_channel[0].channel_data[4]``
   register access wake                      none failing +1.099   +0.323   ``u_chan3/u_fir.cfg_ack`` to
                                                                            ``u_regs.cfg_wake[2]``
   ========================================= ============ ======== ======== ===============================================

Every group keeps +0.296 ns or more. The partition's groups land where the
plan expects of repair at 6.25 ns. The top's groups keep less than in the
trial, by up to 0.78 ns for the paths from the partitions' ``cfg_ack`` into
the register unit. The top's ECO repairs setup to a margin of 0.3 ns on its
extracted corners, and the top's worst groups lie near that figure. The
figures are those of one placement, and run ``speed-2`` found the top's
worst path moving by about 0.3 ns between seeds.

5 SRAM read paths
=================

Each SRAM's read path runs from its clock pin through ``A_DOUT`` to the
flop that captures the read word, with no logic between. Its slack is

    period + lead as timed - clock-to-output - setup uncertainty - setup

where the lead as timed is the capture flop's early clock less the SRAM's
late clock, plus the pessimism removed, and the clock-to-output carries the
late derate. The lead check gives the lead on mean arrivals without the
derates. The table gives the terms of the worst read path of each SRAM,
flat, at the slow corner in mode func, with ``u_chan0`` for the partition,
whose copies give the same figures.

.. table:: SRAM read paths, flat, slow corner (ns)

   ============================= ============ ======== ============ ====== ======= ============
   SRAM                          Lead check   Lead as  Clock to     Setup  Slack   Hold, fast
                                              timed    output x1.05
   ============================= ============ ======== ============ ====== ======= ============
   u_correction (256x64)         0.633-0.674  0.502    5.451        0.320  +0.765  +1.500
   u_fir (256x48)                0.625-0.680  0.507    5.567        0.320  +0.655  +1.539
   u_unpacker (256x32)           0.596-0.682  0.492    5.432        0.320  +0.775  +1.491
   u_merge g_bank[0] (256x64)    0.521-0.636  0.461    5.522        0.340  +0.632  +1.532
   u_merge g_bank[1] (256x64)    0.476-0.630  0.391    5.491        0.330  +0.603  +1.529
   ============================= ============ ======== ============ ====== ======= ============

The worst, output buffer 1, keeps 6.25 + 0.391 - 5.491 - 0.215 - 0.330 =
0.605 ns, +0.603 ns as the timer rounds it. The specification's worst case,
a 0.4 ns lead with the tables' 5.57 ns and a scan flop's 0.39 ns setup,
keeps 0.197 ns. The output buffers' read paths kept +0.037 and +0.122 ns
on the release 2.0 layouts (run ``speed-1``) and +0.610 and +0.685 ns in
the trial.

Every lead lies in the window of 0.44 to 0.76 ns at the slow corner. The
fast corner's leads are 0.261 to 0.290 ns in the partition and 0.197 to
0.283 ns at the output buffers. The inputs of the SRAMs keep at least
+1.067 ns of setup (output buffer 1's ``A_ADDR``) and +0.027 ns of hold at the
fast corner (the correction SRAM's ``A_DIN``).

6 Ready signals, clears and enables
===================================

The ready signals and the paths that the plan names were timed as below,
flat, in mode func.

.. table:: Narrow paths, flat, func (ns)

   ================================================== ============ ============
   Path                                               Slow, setup  Fast, hold
   ================================================== ============ ============
   ``s_axis_tready``, budget 3.135 ns                 +2.005       +0.112
   ``m_axis_tready``, 23 endpoints (15 flops)         +0.332       +0.156
   ``s_axis_*`` inputs                                +0.625       +0.139
   ``m_axis_*`` outputs                               +0.953       +0.068
   core reset, recovery/removal                       +0.357       +0.316
   functional reset, recovery/removal                 +0.718       +0.384
   ``m_axis_tvalid`` clear, recovery/removal          +1.839       +1.331
   ``input_ready`` clear, recovery/removal            +3.514       +0.752
   partitions' ``clock_enable`` from the top          +0.467       +0.368
   top's ``partition_wake``                           +1.111       +0.280
   ================================================== ============ ============

``m_axis_tready`` now reaches 23 endpoints, against the 21 of the trial,
because the synchronous fall at BIST entry gives ``m_axis_tlast`` and
``m_axis_tdest`` its term too. The worst path into a partition's
``clock_enable`` comes through ``bist_mode`` into ``u_chan0``, and the
register is clocked through its delay cell of run ``closure-30``.

7 Not checked here
==================

The study times the layouts as the flat check does, on the same SPEFs and
constraints, but is not a sign-off. The group search matches endpoint
names, so a path of a group that was renamed by synthesis outside these
patterns would be missed. The records are kept in the build folder only.
