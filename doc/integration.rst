.. ============================================================================
.. integration.rst
.. Notes for integrating Urial-EQ into the chip
.. ============================================================================

===============================
Urial-EQ integration notes
===============================

1 Design
========

Urial-EQ is delivered as one hardened block, ``urial_eq``, which contains
four placed copies of the hardened partition ``eq_channel`` along its south
edge and its own logic in a band above them. Ports, registers and behaviour
are given in the Urial-EQ interface datasheet. This note gives what the
chip's floorplan, grid, clock tree, timing, test and software need from the
block.

Figures taken from a recorded run name it (``runs/``). Figures that only the
hand-off build can give are written by ``make handoff`` into
``build/handoff/`` and are cited here by file name. Figures that rest on the
typical corner alone, or on abstract timing models, are marked as estimates.

2 Views
=======

``make handoff`` collects the views below, one folder a level. It runs after
``make signoff``, because it reads both levels' whole sign-off reports, and
it runs the project's scan, power, static drop and BIST scripts again on the
views that it collects, so that every report comes from the same build. Each
level's files are listed in the following table.

.. table:: Hand-off views of a level (LEVEL is urial_eq or eq_channel)

   =================== ========================================= ==========================================
   View                File                                      Source
   =================== ========================================= ==========================================
   GDS                 LEVEL.gds                                 final layout, the top with the partitions
                                                                 merged
   LEF                 LEVEL.lef                                 abstract of the final layout
   Liberty             LEVEL_slow.lib, _typ.lib, _fast.lib       timing model, one corner a session
   netlist             LEVEL.v                                   final netlist, partitions as instances
   parasitics          LEVEL_slow.spef, _typ.spef, _fast.spef    extraction of each corner, the typical
                                                                 file the flow's nominal one
   layout              LEVEL.def                                 final layout
   constraints         LEVEL.sdc                                 modes func, shift and mbist
   limits              LEVEL.limits.toml                         the specification's limits of the level
   sign-off            signoff_report.json                       whole sign-off run of the level
   pins                LEVEL_pins.txt                            written from the LEF (Section 3)
   clock latency       LEVEL_latency.txt                         written from the Liberty (Section 5)
   feed points         urial_eq_feeds.txt, top only              written from the sign-off drop analysis
                                                                 (Section 4)
   =================== ========================================= ==========================================

The corners of the views are given below. The SRAM views of the fast corner
are characterized at -55 C, the standard cells at -40 C.

.. table:: Corners

   ====== ========= ============ ============
   Corner Supply    Cells        SRAMs
   ====== ========= ============ ============
   slow   1.08 V    125 C        125 C
   typ    1.20 V    25 C         25 C
   fast   1.32 V    -40 C        -55 C
   ====== ========= ============ ============

The folder also holds ``constraint_modes.txt``, which tells how each mode
of the constraints is selected, and ``reports/`` with the three power
reports, the static drop report, the BIST log and report and the scan shift
log and chain report. ``MANIFEST`` lists every file with its MD5, its source
and the commit of the build, and says whether the tree was clean.

The target stops, and writes no ``MANIFEST``, when a listed file is missing
or empty, when a level's sign-off report is older than its GDS or does not
pass, or when a script fails.

Each Liberty view is written without the port drivers of the constraints,
so that no boundary arc carries a cell of one corner. The top's slow and
fast views are written on that corner's SPEF, and the partition's views on
its nominal SPEF. Path exceptions given with ``-through`` or ``-to`` are
left out of the timing models, so a model can be tighter than the block.

3 Outline and pins
==================

The block is 3,360.48 x 1,674.54 um. Its signals route on Metal2 to
TopMetal1, and TopMetal2 carries only its supply straps. The floorplan
places the port groups on the edges and layers of the following table, with
spans given from the west corner.

.. table:: Port groups

   ====== ======== ================================================ ======================
   Edge   Layer    Ports                                            Span (um)
   ====== ======== ================================================ ======================
   west   Metal3   ``s_axis_*``                                     beside the band
   east   Metal3   ``m_axis_*``                                     beside the band
   north  Metal4   ``apb_p*``                                       940.9 to 1,377.8
   north  Metal4   ``test_mode``, ``scan_en``, ``scan_*``,          1,411.4 to 1,613.0
                   ``mbist_*``
   north  Metal4   ``core_clk``, ``core_rst_n``, ``apb_clk``,       1,646.6 to 1,713.8
                   ``apb_rst_n``
   ====== ======== ================================================ ======================

The position and layer of every pin, read from the hand-off LEF, are listed
in ``urial_eq/urial_eq_pins.txt``, with the count of pins on each edge and
layer and the supply straps of each net. The same table of the partition is
``eq_channel/eq_channel_pins.txt``. The partition's signal pins lie on
Metal4 along its north edge, and its supply pins are TopMetal1 straps.

4 Power
=======

4.1 Grid and feed points
------------------------

The supplies are VDD and VSS. TopMetal2 straps of 10 um on a 40 um pitch
cross the whole die and join every partition's TopMetal1 supply pins. The
block was analysed with five feed points a rail on the TopMetal2 strap
nearest the middle of the partition row, listed below, and the chip grid
must reach at least these.

.. table:: Feed points on TopMetal2 (um)

   ===== ========== ========== ========== ========== ========== =========
   Rail  Point 1    Point 2    Point 3    Point 4    Point 5    y
   ===== ========== ========== ========== ========== ========== =========
   VDD   352.175    1,016.210  1,680.240  2,344.270  3,008.305  692.680
   VSS   352.175    1,016.210  1,680.240  2,344.270  3,008.305  672.680
   ===== ========== ========== ========== ========== ========== =========

Each rail carries the block's whole current, which is its power over the
1.20 V supply. The sign-off command's full-load power of the top was
120.7 mW in run ``urial_eq-signoff-2``, or 100.6 mA a rail, and its static
drop analysis rests on that figure. The project's own full-load run on the
netlists gave 146.2 mW (run ``scripts-2``), or 121.8 mA a rail. Both are
estimates at the typical corner. ``make handoff`` writes the current of
each point into ``urial_eq/urial_eq_feeds.txt`` from the segment currents of
the top's sign-off drop analysis, and stops if a rail's points do not add up
to the run's power over 1.20 V within 2%. That table needs the top's whole
sign-off run, which did not exist for this note. The sign-off command does
not judge current density.

4.2 Static drop
---------------

The drop limit is 2% of the supply at 1.25 times full-load power, which is
1.6% at full load. The drops of the two levels add, as the following table
shows (run ``scripts-2``, from both levels' sign-off runs).

.. table:: Static drop at full load, typical corner

   ============ ========= ================================
   Level        Drop      Run
   ============ ========= ================================
   eq_channel   0.038%    eq_channel-signoff-2
   urial_eq     0.592%    urial_eq-signoff-2
   combined     0.630%    limit 1.6%
   ============ ========= ================================

The drop was analysed at the sign-off command's 120.7 mW. Scaled to the
project's 146.2 mW it is about 0.76%, still within the limit. The hand-off
report ``reports/ir.txt`` gives the figures of the build being handed off.

4.3 Power at full load and in idle
----------------------------------

Power comes from the testbench's full-load (``workload``), one-channel and
idle runs on the final netlists with extracted parasitics, at the typical
corner, with SRAM power from the macros' own Liberty. The totals of run
``scripts-2`` are listed below. They are estimates.

.. table:: Power by run, typical corner (run scripts-2)

   ============ ============== ========== ===========
   Run          Cells (mW)     SRAM (mW)  Block (mW)
   ============ ============== ========== ===========
   workload     115.4          30.8       146.2
   one_channel  34.0           6.4        40.4
   idle         9.3            0.0        9.3
   ============ ============== ========== ===========

Idle standard-cell power is 8.0% of full load (limit 15%), and one-channel
block power 27.6% (limit 40%). The hand-off reports
``reports/power_workload.txt``, ``power_one_channel.txt`` and
``power_idle.txt`` break each run down by level (the top's own logic and each
partition ``u_chan0`` to ``u_chan3``) and into logic, clock network and
SRAMs, with both ratios.

The full-load run on the final netlists of 2026-12-20 splits as shown below
(``make check-power`` with the top's SPEF of its routed database before the
ECO, since the final one did not yet exist, so these are estimates). Its
block total, 146.2 mW, equals that of run ``scripts-2``. Logic counts the
cells outside the clock network.

.. table:: Full-load power by level, typical corner

   ===================== ============= =========== ========== =============
   Level                 Logic (mW)    Clock (mW)  SRAM (mW)  Total (mW)
   ===================== ============= =========== ========== =============
   top's own logic       12.6          7.2         1.4        21.2
   each partition        16.6 to 19.9  5.7         7.3        29.6 to 33.0
   four partitions       72.8          22.8        29.4       125.0
   block                 85.4          30.0        30.8       146.2
   ===================== ============= =========== ========== =============

5 Clocks
========

``core_clk`` (7.142 ns, 140 MHz) and ``apb_clk`` (20 ns) are asynchronous.
Each is buffered inside the block. In shift mode both run at 50 ns.

The insertion delay that the chip's clock tree must allow for is the one that
the block's Liberty views give each clock pin, as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. ``make handoff`` tabulates them, for every
corner and clock pin at input slews of 0.05 and 0.2 ns, in
``urial_eq/urial_eq_latency.txt`` and ``eq_channel/eq_channel_latency.txt``.
The top's views are written with the partitions as their abstract views, so
the top's latency figures are estimates with respect to the partitions'
insides.

The partition's views of 2026-12-20 (``make abstract-eq_channel``, dated
10:50 UTC in ``READY``) give ``core_clk`` the insertion delays below, at an
input slew of 0.05 ns, the earlier of rise and fall for the minimum and the
later for the maximum.

.. table:: Partition clock latency from its Liberty views

   ====== ========= =========
   Corner Minimum   Maximum
   ====== ========= =========
   slow   0.971 ns  1.688 ns
   typ    0.632 ns  1.110 ns
   fast   0.437 ns  0.768 ns
   ====== ========= =========

The top's sign-off run ``urial_eq-signoff-1`` measured 2.86 ns of clock
latency at the slow corner over the top's own registers. That figure leaves
out the partitions' registers and the macros' clock pins.

6 Resets
========

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously, with or without its clock, and released through a two-flop
synchronizer on its own clock, so the clock must run for the release to take
effect. A third synchronizer inside the block makes the functional reset
from the core reset and the BIST hold. The sequence of each domain is given
below, with ``test_mode`` low.

.. table:: Reset sequence

   ====== ================ ============================================================
   Domain Port             Sequence
   ====== ================ ============================================================
   core   ``core_rst_n``   The core domain enters reset as the port falls. Logic leaves
                           reset on the second rising edge of ``core_clk`` after the
                           port rises, and ``s_axis_tready`` rises at most 8 core
                           cycles later. Core registers and coefficients must then be
                           written.
   APB    ``apb_rst_n``    The APB side enters reset as the port falls, with
                           ``apb_pready`` low, and streaming is not disturbed. It
                           leaves reset on the second rising edge of ``apb_clk`` after
                           the port rises. An access to a core register within 4 APB
                           cycles after ``core_rst_n`` rises can end with PSLVERR.
   ====== ================ ============================================================

The two resets can be released in either order. The reset ports are bounded
to one period of their clock into their synchronizers, and their hold is not
checked, so they may be driven asynchronously. ``mbist_en`` is synchronized
inside the block in the same way. With ``test_mode`` high the synchronizers
are bypassed and the ports drive the resets directly.

7 Timing budgets
================

The block was closed with the budgets below, counted from the mean clock
arrival at its registers, with an ``sg13g2_buf_2`` driving each input and
10 fF on each output. The budget is the delay outside the block.

.. table:: Port budgets

   ============================== ============== ============ ===============================
   Ports                          Delay outside  Modes        Source
   ============================== ============== ============ ===============================
   ``s_axis_*``                   2.9 ns         all          memory controller, adjacent
   ``m_axis_*``                   3.6 ns         all          display processor, across the
                                                              die
   ``apb_p*``                     9.0 ns         all          APB at 50 MHz
   ``mbist_done``, ``mbist_fail`` 40% of period  all          tester, against core_clk
   ``scan_en``, ``scan_in``,      40% of period  shift        tester at 20 MHz
   ``scan_out``
   ``core_rst_n``, ``apb_rst_n``, one period     all          asynchronous, into
   ``mbist_en``                                               synchronizers
   ``test_mode``                  static         all          held by case analysis
   ============================== ============== ============ ===============================

The constraints select their mode by the Tcl variable ``SIGNOFF_MODE`` (or
the environment variable of that name) before they are read, and func is the
default. Both files source a procedure file of the sign-off command for the
mean clock arrival (``at_mean_arrival``), which the chip's timing tools must
provide, as ``constraint_modes.txt`` notes.

8 Test and BIST
===============

8.1 Scan
--------

A scan session holds ``test_mode`` high throughout, which bypasses the reset
synchronizers, so ``core_rst_n`` and ``apb_rst_n`` drive the resets directly
and must be high while patterns are shifted and captured. ``scan_en`` high
opens every clock gate and selects the scan inputs, and both clocks then run
at up to 20 MHz for the shift. This shift, with the resets released and
both clocks at 50 ns, is what was simulated on the netlists. The 20
chains run from ``scan_in[n]`` to ``scan_out[n]``, as the following table
lists.

.. table:: Scan chains

   ======== ============ ==================================================
   Chains   Clock        Placed in
   ======== ============ ==================================================
   0 to 15  core_clk     partition p holds chains 4p to 4p + 3
   16 to 18 core_clk     top
   19       apb_clk      top
   ======== ============ ==================================================

A load takes as many shift cycles as the longest chain holds, at 50 ns a
cycle. On the final netlists of 2026-12-20 (``make check-scan``) the chains
hold 15,914 flops, and the longest holds 1,300, so a load takes 1,300 shift
cycles or 65.0 us at 20 MHz. The chain lengths are given below. The hand-off
repeats them for its own build in ``reports/scan_chains.txt``, and the shift
simulation of each chain in ``reports/scan_shift.log``.

.. table:: Chain lengths (make check-scan, 2026-12-20)

   ============================== ========
   Chains                         Flops
   ============================== ========
   4p, 4p + 1, 4p + 3 (p = 0..3)  734
   4p + 2 (p = 0..3)              733
   16, 17                         1,300
   18                             1,298
   19                             276
   ============================== ========

8.2 Memory BIST
---------------

BIST runs in functional mode with both clocks at their functional rates.
Raising ``mbist_en`` runs March SS (22 operations a word) on all 14 SRAMs in
lock step, which is 22 x 256 = 5,632 operations. The block discards traffic
and holds its functional logic in reset while it runs. The tester waits for
``mbist_done``, reads ``mbist_fail``, which is valid with it, and lowers
``mbist_en``. Both outputs hold until then. The block is left in its reset
state, and the coefficients must be written again.

On the final netlists of 2026-12-20 ``mbist_done`` rose 5,646 core cycles
after ``mbist_en`` (``make check-bist``), which is 40.3 us at 7.142 ns, with
``mbist_fail`` low. ``reports/bist.txt`` lists each SRAM with its bit in
BIST_FAIL and the cycle count of the build being handed off.

9 SRAM timing models
====================

All 14 SRAMs are macros of the PDK, and every timing and power figure of
this note rests on the PDK's Liberty views of them, listed below.

.. table:: SRAM views

   =============================== ===== =================================================
   Macro                           Count Liberty views
   =============================== ===== =================================================
   RM_IHPSG13_1P_256x32_c2_bm_bist 4     ``_slow_1p08V_125C``, ``_typ_1p20V_25C``,
                                         ``_fast_1p32V_m55C``
   RM_IHPSG13_1P_256x48_c2_bm_bist 4     as above
   RM_IHPSG13_1P_256x64_c2_bm_bist 6     as above
   =============================== ===== =================================================

Timing uses the slow and fast views. At the slow corner the macros' clock to
output is 5.13 to 5.40 ns and their input hold 0.90 to 1.08 ns
(specification Section 5). Power uses the typical view, whose access energy
is one value a pin event without dependence on slew or load, so SRAM power
is an estimate.

10 Software
===========

The coefficient memories are undefined after a core reset and after a BIST
run. Software must write every correction word and FIR set that the
channel's segments use before it enables the channel. A coefficient access
to an enabled or busy channel completes with PSLVERR.

11 Not checked
==============

The items below were not checked for the hand-off.

* ``make handoff`` has not yet run on a complete build. On 2026-12-20 the
  partition's final views, corner SPEFs and sign-off run existed, and the
  top's final database and netlist, but not the top's SPEFs, views or
  sign-off run. The scan and BIST reports, the power breakdown (with the
  top's SPEF from before its ECO) and the pin tables of both levels were
  written on that build.
* The current of each feed point, and current density in the grid.
* Scan capture. Only the shift through every chain was simulated.
* Power at the slow and fast corners, and SRAM power beyond the typical
  view's access energy.
* Timing across the partition boundary by the Liberty views against flat
  timing. The flat run (run ``scripts-2``) used the nominal SPEF at both
  corners.
* The constraints without the sign-off command's procedure file.
