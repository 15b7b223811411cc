.. ============================================================================
.. verification.rst
.. Project sign-off scripts beside the sign-off command
.. ============================================================================

====================================
Urial-EQ verification scripts
====================================

1 Design
========

The sign-off command judges each level of Urial-EQ on its own. Seven
scripts of the project check what it does not measure: the scan chains and
memory BIST on the netlists of both levels, unknown control outputs, timing
across the hierarchy, the power ratios between the testbench's runs, the
combined static drop and the floorplan of the final layouts. Each script has
a make target, prints its figures and ends with a PASS or FAIL line. A script
that cannot run (a missing netlist, report, parasitics file or tool) fails.

``make check-scripts`` runs all seven, continues past a failure and fails if
any of them failed.

2 Inputs
========

The scripts read the final views listed below. Each make variable can be
given on the command line, for example to point a script at a routed
database's netlist while the final views are still missing.

.. table:: Final views

   ======================= ============================================== ==========================
   Variable                Default                                        Content
   ======================= ============================================== ==========================
   CHANNEL_FINAL_NETLIST   build/eq_channel/final/eq_channel.v            partition netlist
   TOP_FINAL_NETLIST       build/urial_eq/final/urial_eq.v                top netlist, partitions as
                                                                          instances of eq_channel
   CHANNEL_PARASITICS      build/eq_channel/final/eq_channel.spef         SPEF of the partition
   TOP_PARASITICS          build/urial_eq/final/urial_eq.spef             SPEF of the top
   CHANNEL_FINAL_DEF       build/eq_channel/final/eq_channel.def          partition layout
   TOP_FINAL_DEF           build/urial_eq/final/urial_eq.def              top layout
   CHANNEL_SIGNOFF_OUT     build/signoff_eq_channel                       whole sign-off run of
                                                                          eq_channel
   TOP_SIGNOFF_OUT         build/signoff_urial_eq                         whole sign-off run of
                                                                          urial_eq
   ======================= ============================================== ==========================

A parasitics variable can name a folder or one SPEF file. In a folder the
file whose name holds the corner (``slow``, ``fast``, ``typ``) or its RC
extreme (``max``, ``min``, ``nom``) is taken. A single file serves every
corner. The partition's SPEF is read once for each of ``u_chan0`` to
``u_chan3``. Flat timing reads one file a corner instead (Section 3.3).

Simulations use the PDK's cell and SRAM models without timing. The
simulator's command lines are given in the tool folder (see ``tools/``).
Results and logs are written under ``build/scripts/``.

3 Scripts
=========

The scripts and their limits are listed below.

.. table:: Scripts

   ================== ================================= ============================================== =====================
   Target             Script                            Check                                          Limit
   ================== ================================= ============================================== =====================
   check-scan         scripts/check_scan.py             a pattern shifted into each of the 20 chains   arrival after exactly
                                                        arrives at its scan_out                        the traced length
   check-xprop        scripts/check_xprop.py            control outputs in four-state simulation       never unknown after
                                                                                                       reset
   check-flat-timing  scripts/check_flat_timing.py      setup and hold of both levels timed flat, in   WNS at least 0
                                                        func, shift and mbist at slow and fast
   check-power        scripts/check_power.py            power of the full-load, one-channel and idle   15% and 40%
                                                        runs from netlist activity
   check-ir           scripts/check_ir.py               partition drop plus top drop at full load      1.6%
   check-bist         scripts/check_bist.py             testbench bist run on the netlists             all 14 SRAMs pass
   check-floorplan    scripts/check_final_floorplan.py  partition utilization and channels between     56%, 40 um
                                                        partitions
   ================== ================================= ============================================== =====================

3.1 Scan shift
--------------

The chains are traced in both netlists from ``scan_in[k]`` to ``scan_out[k]``
through scan flops, buffers, inverters and lockup latches. A top chain that
enters a partition takes the length of the partition's chain. A chain that
forks, stops, loops or ends at another port fails, as does a scan flop on no
chain. The testbench ``tests/scan_shift_tb.sv`` then resets the block
directly with ``test_mode`` at 1, sets ``scan_en`` and runs both clocks at
50 ns. A pseudo-random bit stream enters every chain, and 96 bits are
compared at each ``scan_out`` from the traced length on. An odd number of
inverters on a chain is allowed for in the comparison.

3.2 Unknown control outputs
---------------------------

``tests/xprop_tb.sv`` holds every input at a known value, releases both resets
and then makes register reads and writes, a dropped segment on a disabled
channel and one BIST run. From the release on, the outputs
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdest``,
``apb_pready``, ``apb_pslverr``, ``mbist_done``, ``mbist_fail`` and
``scan_out`` are sampled at every falling core clock edge, and any unknown bit
fails the run. The RTL always runs. Netlists are added with
``XPROP_TOP_NETLIST`` and ``XPROP_CHANNEL_NETLIST``.

3.3 Flat timing
---------------

The top netlist and the partition netlist are linked as one design, and each
of the six mode and corner pairs is timed in a session of its own, with the
top's constraints read in that mode and clocks propagated. The slow corner
uses the 1.08 V, 125 C views with the maximum RC parasitics, and the fast
corner the 1.32 V views with the minimum RC parasitics. Setup and hold WNS
and TNS are printed for every pair, and a negative WNS fails.

Each corner reads its own SPEF of each level, the partition's once for each
of ``u_chan0`` to ``u_chan3``. The files are given by the variables below.
The target writes the default files first (``make spef-eq_channel`` and
``make spef-urial_eq``), and a missing file fails the script.

.. table:: Parasitics of the flat run

   ======================== ============================================ ======
   Variable                 Default                                      Corner
   ======================== ============================================ ======
   TIMING_CHANNEL_SLOW_SPEF build/eq_channel/final/eq_channel_slow.spef  slow
   TIMING_CHANNEL_FAST_SPEF build/eq_channel/final/eq_channel_fast.spef  fast
   TIMING_TOP_SLOW_SPEF     build/urial_eq/final/urial_eq_slow.spef      slow
   TIMING_TOP_FAST_SPEF     build/urial_eq/final/urial_eq_fast.spef      fast
   ======================== ============================================ ======

Sign-off extracts each level once with the single nominal model of the
PDK's rules and scales every capacitance, coupling included, by 1.12 for
the slow corner and 0.88 for the fast corner, with the resistance kept. The
corner files are written in the same way from the final DEF of each level,
with the PDK's resistance per cut. Those of the partition agree with
sign-off's own corner files within 0.001% on every net.

On the same final layouts, the corner files gave the flat figures of the
following table (run ``spef-corners-1``), worst over the three modes.

.. table:: Flat timing by parasitics

   ========================================== ========== ========== ========== ==========
   Parasitics                                 Setup slow Setup fast Hold slow  Hold fast
   ========================================== ========== ========== ========== ==========
   nominal SPEF of each flow at both corners  +0.542 ns  +2.358 ns  +0.086 ns  +0.037 ns
   corner SPEF of each level                  +0.183 ns  +2.368 ns  +0.108 ns  +0.019 ns
   ========================================== ========== ========== ========== ==========

The worst setup path runs from ``u_mbist.bist_mode`` across the band into
``u_chan0/u_fir.u_sram.bist_write`` with both kinds of parasitics.

3.4 Power
---------

Each of the testbench's runs ``+test=workload``, ``+test=one_channel`` and
``+test=idle`` is simulated twice on the netlists. The first pass finds the
start of the window, which is the first CTRL write that enables a channel and
ends the testbench's set-up. The second pass records activity from there to
the end of the run. The simulator reports activity by net, so it is copied to
every cell pin on the net before power is reported at the typical corner
(1.20 V, 25 C) with the typical parasitics. The figures are summed over the
top and its four partitions, since the design is linked flat.

Standard-cell power is the total less the SRAM (macro) group. The idle ratio
compares standard-cell power and the one-channel ratio compares block power,
SRAMs included. Figures whose SRAM power comes from a view without access
energy are marked as estimates. The SRAM views of the PDK carry access
energy and leakage at every corner.

3.5 Combined static drop
------------------------

The drop limit is 2% at 1.25 times full-load power, which is 1.6% at full
load. The figure ``ir_drop_pct`` of each level's whole sign-off run
(``report.json``) is added and compared with 1.6%. A report from an early or
partial run, or one without the figure, fails.

3.6 Memory BIST
---------------

The testbench's bist run is simulated on the top netlist with the four
partitions as their netlists. The script counts 14 SRAMs in the netlists
before it runs. The monitor ``tests/bist_monitor.sv`` prints ``mbist_fail`` as
``mbist_done`` rises, and the check passes when that is 0 and the testbench
ends with BENCH PASS, which also covers its read of BIST_FAIL.

3.7 Floorplan
-------------

The readers of ``tests/check_floorplan.py`` are reused. Partition utilization
is the area of the cells and SRAMs in the final partition DEF, fill and decap
cells left out, over the core area of the partition's settings. It must not
exceed ``CHANNEL_CORE_UTILIZATION`` (56%). In the final top DEF the four
instances of ``eq_channel`` must stand in one row, and each channel between
neighbours must be between 0 and ``URIAL_CHANNEL_GAP`` (40 um) wide.

4 Failure demonstrations
========================

Each script was seen to fail on a bad input. ``scripts/damage.py`` writes the
damaged copies into ``build/scripts/bad/``, and the commands below repeat the
failures.

.. table:: Bad inputs

   ================== ================================================ ===========================================
   Target             Damaged copy                                     Failure
   ================== ================================================ ===========================================
   check-scan         ``damage.py scan-cut`` on a partition netlist,   partition chain 1 stops at its input, so
                      given as SCAN_CHANNEL_NETLIST                    top chains 1, 5, 9 and 13 hold no flop
   check-xprop        ``damage.py scheduler-reset`` on                 s_axis_tready unknown after reset
                      rtl/eq_scheduler.v, given as
                      XPROP_REPLACE=rtl/eq_scheduler.v=COPY
   check-flat-timing  TIMING_TOP_FAST_SPEF naming a missing file, or   inputs missing, or figures without wires
                      TIMING_NO_PARASITICS=1                           that never pass
   check-power        routed netlists without wires                    idle ratio 17.3% over 15%
                      (POWER_NO_PARASITICS=1)
   check-ir           ``damage.py ir-over``, given as                  combined drop 1.64% over 1.6%
                      IR_CHANNEL_REPORT and IR_TOP_REPORT
   check-bist         ``damage.py bist-din`` on a partition netlist,   mbist_fail high, BIST_FAIL reads 0x924
                      given as BIST_CHANNEL_NETLIST
   check-floorplan    ``damage.py channel-shift`` on a top DEF,        channel u_chan2 to u_chan3 of 59.84 um
                      given as FLOORPLAN_TOP_DEF
   ================== ================================================ ===========================================

For example, the BIST failure is repeated with the commands below.

::

   python3 scripts/damage.py bist-din NETLIST build/scripts/bad/eq_channel_bist.v
   make check-bist BIST_TOP_NETLIST=TOP_NETLIST BIST_CHANNEL_NETLIST=build/scripts/bad/eq_channel_bist.v

5 Results on the present layouts
================================

The scripts were run on the final netlists, SPEF and DEFs of both layout
flows. No whole sign-off run of either level existed yet. The results are
listed below.

.. table:: Results

   ================== ======== ==================================================================
   Target             Result   Figures
   ================== ======== ==================================================================
   check-scan         FAIL     chains 0 to 15 and 17 do not shift (see below)
   check-xprop        FAIL     RTL and synthesized netlists pass; on the final netlists 15
                               scan_out bits stay unknown in functional mode
   check-flat-timing  FAIL     setup WNS +0.317 ns (slow) and +2.165 ns (fast), hold WNS
                               -0.021 ns (slow) and -0.044 ns (fast) in every mode, on one
                               path from scan_in[17] to a scheduler channel register
   check-power        FAIL     full load 160.5 mW (129.7 mW cells), one channel 54.1 mW,
                               idle 21.8 mW of cells, ratios 16.8% (over 15%) and 33.7%
   check-ir           FAIL     no whole sign-off run of either level yet
   check-bist         PASS     mbist_done after 5,646 core cycles, mbist_fail 0
   check-floorplan    PASS     partition 55.82%, channels 39.84 um
   ================== ======== ==================================================================

Two scan faults were found. In the partition, 166 of the 167 clock gates that
synthesis inferred still have their test enable (SCE) on a tie-low cell,
through buffers that repair added, so their registers hold during shift and
the four partition chains carry unknown or stale bits. Only the root gate has
SCE on ``scan_en``. At the top, the chain that passes through
``u_func_reset_sync`` breaks there, because that synchronizer's asynchronous
reset is ``core_reset_n & ~func_hold`` and ``func_hold`` comes from a scan
flop of the BIST controller. The scanned data then resets the two
synchronizer flops during shift. Chains 0 to 15 passed once the clock gates'
SCE pins were tied to ``scan_en`` in a copy of the partition netlist.

On the final netlists most chains end on a register without reset (for
example ``cfg_command_wdata[58]`` in the partition), so ``scan_out`` is unknown
after reset until that register is written. A chain must end on a register
with reset, or ``scan_out`` must be gated outside test mode.

The only hold miss is the input path from ``scan_in[17]`` to the scan input
of ``u_scheduler.g_channel[1].channel_fields[5]``, which the scan data pin's
hold check times in every mode.
