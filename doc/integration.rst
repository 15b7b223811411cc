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

Every figure of this note describes the layouts of release 3.0, the
160 MHz grade, and comes from run ``signoff-30`` unless another source is
named. That run signed off both levels at a core clock of 6.25 ns in whole
runs with ``--record`` and the PDK's extra DRC rules, and both gave
``SIGNOFF PASS``. The project's scripts ran on the same final databases in
run ``scripts-8`` and all passed. Both levels were laid out from the
retimed RTL on the floorplans and spare group grid of release 2.0, each two
rows (7.56 um) taller (run ``closure-30``), so their cells, wires and pin
positions differ from those of release 2.0. A 3.0 block behaves at its
ports as a 2.0 block, cycle for cycle, and reads ID 0x4551_0300. Against
release 2.0, the block is 7.56 um taller (Section 3), its port budgets in
ns and its port registers' clocks stay (Sections 5 and 7), and its scan
chains, chain order and test time differ, so a 2.0 tester program does not
fit it (Section 8.1).

The top's timing views and latency tables, the MANIFEST, the feed point
currents and the comparison of the plain constraints are written only by
``make handoff``. In the release run of 3.0 (run ``release-3.0``) it wrote
94 files from the release build, whose layouts equal those of run
``signoff-30``, and the plain constraints gave every port's setup and hold
slack equal to the committed constraints' within 1 ps in the four modes at
the three corners. The feed point currents of Section 4.1 were first
computed by the hand-off's own script on the signed-off drop analysis (run
``power-30``). Figures that rest on the typical corner alone, or on
abstract timing models, are marked as estimates.

Release 3.2 is a metal-only ECO of the 3.0 top on the 3.0 layouts, with
the 3.0 partition unchanged (run ``eco-32``). ID reads 0x4551_0302. An
access that release 3.0 answers in the core cycle after BIST entry is
answered one core cycle later, and one that reaches the core while the
functional reset still holds the registers after BIST waits up to two core
cycles (interface datasheet, Sections 9 and 13). The ECO
moves no pin and changes no outline, grid, clock tree or port budget, so
every figure of this note stands for release 3.2 too, except those that
Section 11.8 gives for the ECO top. The hand-off of release 3.2 holds the
ECO top's views with the 3.0 partition's, the reports of the project's
scripts run on the ECO databases, and the SDF files and run summaries of
the simulation with delays (Section 7.4).

Section 11 gives the method of a metal-only ECO, with release 1.3, a
metal-only ECO on the layouts of release 1.2, as its worked example and
with figures from its ECO runs (run ``eco-1``). Those figures describe the
1.3 layouts, not the current ones.

2 Views
=======

``make handoff`` collects the views below into ``build/handoff/``, one
folder a level. It runs after ``make signoff``, because it reads both levels'
whole sign-off reports, and it runs the project's scan, power, static drop
and BIST scripts again on the views that it collects, so that every report
comes from the same build. Each level's files are listed in the following
table.

.. table:: Hand-off views of a level (LEVEL is urial_eq or eq_channel)

   =================== ========================================= ==========================================
   View                File                                      Source
   =================== ========================================= ==========================================
   GDS                 LEVEL.gds                                 final layout, the top with the partitions
                                                                 merged
   LEF                 LEVEL.lef                                 abstract of the final layout
   Liberty             LEVEL_slow.lib, _typ.lib, _fast.lib       timing model of mode func, one corner a
                                                                 session, on that corner's SPEF
   netlist             LEVEL.v                                   final netlist, partitions as instances
   parasitics          LEVEL_slow.spef, _typ.spef, _fast.spef    extraction of each corner, the typical
                                                                 file the nominal one
   layout              LEVEL.def                                 final layout
   constraints         LEVEL.sdc                                 modes func, shift, capture, mbist and
                                                                 merged, with the sign-off procedure file
   plain constraints   LEVEL_MODE_CORNER.sdc                     each mode and corner resolved, read with
                                                                 no procedure file (Section 7.2)
   limits              LEVEL.limits.toml                         the specification's limits of the level
   sign-off            signoff_report.json                       whole sign-off run of the level
   pins                LEVEL_pins.txt                            written from the LEF (Section 3)
   clock latency       LEVEL_latency.txt                         written from the Liberty (Section 5.1)
   flop clock mean     eq_channel_slow_clock.txt, _typ_clock.txt mean clock arrival of the partition's
                       and _fast_clock.txt, partition only       flops at each corner (Section 5.2)
   feed points         urial_eq_feeds.txt, top only              written from the sign-off drop analysis
                                                                 (Section 4)
   =================== ========================================= ==========================================

The corners of the views are given below. The SRAM views of the fast corner
are characterized at -55 C and the standard cells at -40 C.

.. table:: Corners

   ====== ========= ============ ============
   Corner Supply    Cells        SRAMs
   ====== ========= ============ ============
   slow   1.08 V    125 C        125 C
   typ    1.20 V    25 C         25 C
   fast   1.32 V    -40 C        -55 C
   ====== ========= ============ ============

The folder also holds ``constraint_modes.txt``, which tells how each mode of
the constraints is selected, ``test/`` with the files of Section 8.1 (test
protocol, chain order and masked flops), and ``reports/`` with the three
power reports, the static drop report, the BIST log and report, the scan
shift log and chain report, the capture simulation's report and log, and the
timing comparison of the plain constraints. From release 3.2 it also holds
``delays/`` with the two SDF files of the simulation with delays and
``reports/gls_summary.txt`` with ``reports/gls/CORNER_RUN.txt``, the
summary of each of its 28 runs (Section 7.4). The RTL, model, testbench and
vectors are the patched copies of the release. ``MANIFEST`` lists every file
with its MD5, byte count and source, and records the commit built, whether
the tree was clean and the sign-off verdict of each level.

The target stops, and writes no ``MANIFEST``, when a listed file is missing
or empty, when a level's sign-off report is older than its GDS or does not
pass, or when a script fails.

Every Liberty view is written in mode func without the port drivers of the
constraints, so that no boundary arc carries a cell of one corner. The slow
and fast views of both levels are written on that corner's SPEF and the
typical views on the nominal one. The top's views read the partition's
Liberty views for its four instances. Path exceptions given with
``-through`` or ``-to`` are left out of the timing models, so a model can be
tighter than the block.

3 Outline and pins
==================

3.1 Block
---------

The block is 3,360.48 x 1,682.10 um. Its signals route on Metal2 to
TopMetal1, and TopMetal2 carries only its supply straps (sign-off routing
check). The 286 signal pins lie on three edges, as the following table
gives them from the final DEF. Positions are pin centres, measured from the
west corner along the north edge and from the south corner along the west
and east edges.

.. table:: Signal pins of urial_eq by edge and layer (run signoff-30)

   ====== ======== ======================================== ===== ======================
   Edge   Layer    Ports                                    Pins  Span (um)
   ====== ======== ======================================== ===== ======================
   north  Metal4   ``apb_p*``                               85    941.28 to 1,377.12
   north  Metal4   ``mbist_*``, ``scan_*``, ``test_mode``   45    1,411.68 to 1,612.32
   north  Metal4   ``apb_clk``, ``apb_rst_n``,              4     1,646.88 to 1,649.76
                   ``core_rst_n``, ``core_clk``
   west   Metal3   ``s_axis_*``                             83    1,381.38 to 1,461.18
   east   Metal3   ``m_axis_*``                             69    1,417.50 to 1,498.14
   ====== ======== ======================================== ===== ======================

The north edge holds 134 pins in all, at the positions of release 2.0.
Every pin keeps the edge and layer that it had in release 2.0, but the
stream pins on the west and east edges moved along their edge with the
taller die and the placement of 3.0, so the chip's floorplan must take the
positions of release 3.0. The position of every pin, port by port, is
listed in ``urial_eq/urial_eq_pins.txt``.

The supply pins are the TopMetal2 straps given below. Each runs east to west
across the die and is 10 um wide, and the straps of each net lie on a 40 um
pitch.

.. table:: Supply pins of urial_eq (run signoff-30)

   ====== ========== ====== ====================
   Net    Layer      Straps Span in y (um)
   ====== ========== ====== ====================
   VDD    TopMetal2  41     52.68 to 1,652.68
   VSS    TopMetal2  41     32.68 to 1,632.68
   ====== ========== ====== ====================

The taller die holds one VDD strap more than release 2.0.

3.2 Partition
-------------

The partition is 800.16 x 1,338.12 um. Its 279 signal pins all lie on Metal4
along its north edge, from 150.24 to 642.72 um from its west corner, and
they are listed in ``eq_channel/eq_channel_pins.txt``. Its supply pins are
TopMetal1 straps 3.6 um wide, running north to south on a 45.6 um pitch, as
the following table lists. The chip does not connect to them, because the
top joins them to its TopMetal2 straps.

.. table:: Supply pins of eq_channel (run signoff-30)

   ====== ========== ====== ====================
   Net    Layer      Straps Span in x (um)
   ====== ========== ====== ====================
   VDD    TopMetal1  17     37.20 to 766.80
   VSS    TopMetal1  18     14.40 to 789.60
   ====== ========== ====== ====================

4 Power
=======

4.1 Grid and feed points
------------------------

The supplies are VDD and VSS. The TopMetal2 straps of Section 3.1 cross the
whole die and join every partition's TopMetal1 supply pins. The block was
analysed with five feed points a rail on the TopMetal2 strap nearest the
middle of the partition row, and the chip grid must reach at least these.

Each rail carries the block's whole current, which is its power over the
1.20 V supply. The sign-off power of the top at full load is 204.90 mW, or
170.75 mA a rail, and its static drop analysis rests on that figure. It is
taken over the steady full-load window of the testbench's workload run
(38.98 to 84.73 us at 6.25 ns), in which all four channels stream at the
full rate. ``make handoff`` shares this current among the feed points by
the segment currents of that analysis, taking for each point the segments
that leave the grid nodes within 5.0 um of it. The currents that this
sharing gives on the drop analysis of run ``signoff-30`` are listed below.

.. table:: Feed points on TopMetal2 and their current at full load (run power-30)

   ===== ========== ========= ============== =======
   Rail  x (um)     y (um)    Current (mA)   Share
   ===== ========== ========= ============== =======
   VDD   352.175    692.680   32.860         19.2%
   VDD   1,016.210  692.680   31.930         18.7%
   VDD   1,680.240  692.680   40.827         23.9%
   VDD   2,344.270  692.680   32.150         18.8%
   VDD   3,008.305  692.680   33.000         19.3%
   VDD   all                  170.767
   VSS   352.175    672.680   31.932         18.7%
   VSS   1,016.210  672.680   31.509         18.5%
   VSS   1,680.240  672.680   43.867         25.7%
   VSS   2,344.270  672.680   31.120         18.2%
   VSS   3,008.305  672.680   32.325         18.9%
   VSS   all                  170.753
   ===== ========== ========= ============== =======

The points of each rail add up to the sign-off current within 0.01%, and
the target stops if they miss it by more than 2%. The middle point of each
rail feeds the most, about a quarter of the current. The sign-off power
counts each partition at the 43.66 mW of the partition's own sign-off run
over the same window. These currents are estimates at the typical corner.

4.2 Static drop
---------------

The drop limit is 2% of the supply at 1.25 times full-load power, which is
1.6% at full load. The drops of the two levels add, as the following table
shows for the full-load window of each level's sign-off.

.. table:: Static drop at full load, typical corner (run signoff-30)

   ============ ========= ========== =========== ==================
   Level        Drop      Drop (mV)  Power (mW)  Verdict
   ============ ========= ========== =========== ==================
   eq_channel   0.054%    0.64       43.66       PASS (limit 0.8%)
   urial_eq     0.684%    8.21       204.90      PASS (limit 0.72%)
   combined     0.737%                           PASS (limit 1.6%)
   ============ ========= ========== =========== ==================

The top's worst drop is 0.684% on VDD and 0.667% on VSS, both at cells in
the band above ``u_chan2``. The partition's worst drop lies at buffers of
its clock tree. The top keeps its drop within 0.72%, a tenth of its share
in hand, with 0.036 points to spare (run ``power-30``). The analysis is
static at the typical corner and takes the supplies as ideal at the feed
points.

4.3 Power at full load and in idle
----------------------------------

The project's power check takes the testbench's full-load (``workload``),
one-channel and idle runs on the final netlists with each level's nominal
SPEF, at the typical corner, from the enabling register write to the end of
each run, with SRAM power from the access energy of the macros'
typical Liberty views. The totals are listed below. They are estimates, and
glitch power is left out because the activity comes from a run without cell
delays.

.. table:: Power by run, typical corner (run power-30)

   ============ ============== =========== ========== ===========
   Run          Logic (mW)     Clock (mW)  SRAM (mW)  Block (mW)
   ============ ============== =========== ========== ===========
   workload     92.803         34.789      35.071     162.663
   one_channel  24.909         13.744      7.447      46.100
   idle         3.599          7.024       0.002      10.626
   ============ ============== =========== ========== ===========

Logic counts the cells outside the clock network, and the clock network
holds every cell whose outputs all carry a clock, clock gates included.
Idle standard-cell power is 8.3% of that at full load (limit 15%), and
one-channel block power is 28.3% of that at full load (limit 40%). The
full-load run's window includes its ramp and drain, so its 162.663 mW lies
below the sign-off's steady-window figure of Section 4.1, and the two ratios
are larger than they would be against the steady window.

The full-load run splits by level as shown below.

.. table:: Full-load power by level, typical corner (run power-30)

   ===================== ============= =========== ========== =============
   Level                 Logic (mW)    Clock (mW)  SRAM (mW)  Total (mW)
   ===================== ============= =========== ========== =============
   top's own logic       14.356        8.571       1.615      24.543
   u_chan0               19.914        6.554       8.364      34.832
   u_chan1               19.821        6.554       8.364      34.739
   u_chan2               19.134        6.554       8.364      34.053
   u_chan3               19.577        6.554       8.364      34.496
   four partitions       78.447        26.218      33.456     138.120
   block                 92.803        34.789      35.071     162.663
   ===================== ============= =========== ========== =============

In the idle run each partition draws 0.127 mW and the top 10.118 mW.

5 Clocks
========

``core_clk`` (6.25 ns, 160 MHz) and ``apb_clk`` (20 ns) are asynchronous.
Each is buffered inside the block. In shift and capture both run at 50 ns.
A 3.0 block also runs at the 7.142 ns of release 2.0.

5.1 Block clock pins
--------------------

The chip's clock tree meets only the top's clock pins. Behind ``core_clk``
it sees the top's own tree, which already contains the branches to the four
partition pins and their balance (Section 5.2), so a chip-level tree that
drives ``core_clk`` needs nothing from the partitions.

The insertion delay that the chip's tree must allow for is the one that the
top's Liberty views give each clock pin, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. These are linear in the input slew and are
tabulated in ``urial_eq/urial_eq_latency.txt``, which ``make handoff``
writes from the views. The top's views rest on the partitions' Liberty
views rather than on their netlists, so those figures are estimates.

The port budgets of Section 7 are counted from the mean clock arrival at the
block's port registers, which the sign-off run measured as listed below,
together with the spread of those registers about the mean.

.. table:: Clock arrival at the port registers of urial_eq, mode func (run signoff-30)

   ========== ====== =========== =========== ==========
   Clock      Corner Mean (ns)   Skew (ns)   Registers
   ========== ====== =========== =========== ==========
   core_clk   slow   2.945       0.080       173
   core_clk   typ    1.873       0.056       173
   core_clk   fast   1.268       0.046       173
   apb_clk    slow   0.956       0.023       202
   apb_clk    typ    0.609       0.005       202
   apb_clk    fast   0.414       0.004       202
   ========== ====== =========== =========== ==========

The skew limits are 0.5 ns for ``core_clk`` and 0.6 ns for ``apb_clk``.

5.2 Balance across the hierarchy
--------------------------------

The top's tree is balanced so that the mean clock arrival at each
partition's flops equals the mean arrival at the top's own registers, within
0.1 ns at the slow and at the fast corner. A tree balanced on the latest
clock path that a partition's timing view gives would clock most of its
flops early.

The partition measures the mean in its own database, one corner a session,
with an ``sg13g2_buf_16`` driving its clock port. Its SRAM clock pins and
the register that drives its root gate's enable, which runs on the ungated
clock, are left out. The figures are shipped with its views as
``eq_channel/eq_channel_slow_clock.txt``, ``_typ_clock.txt`` and
``_fast_clock.txt``, and are listed below as arrivals after the partition's
clock pin.

.. table:: Clock arrival at the partition's 2,969 flops, ns (eq_channel_CORNER_clock.txt, run closure-30)

   ====== =========== =========== ======== ========= ========
   Corner Early mean  Late mean   Mean     Earliest  Latest
   ====== =========== =========== ======== ========= ========
   slow   1.8160      2.0759      1.9460   1.2496    2.1192
   typ    1.1245      1.2959      1.2102   0.7675    1.3196
   fast   0.7283      0.8467      0.7875   0.4913    0.8628
   ====== =========== =========== ======== ========= ========

The top gives each partition clock pin an ``sg13g2_buf_16`` driver, the
master that the mean was measured with, and feeds the driver from a tap of
the tree within 400 um. The tree stage chooses the tap and one delay cell
or none, so that the larger of the slow and fast differences is smallest.
Each of the layout's two ECO rounds then chooses the delay again on
extracted wires, on the same tap, from no cell, one cell or a chain of two,
because one delay cell steps the arrival by up to 0.3 ns. In the final
layout ``u_chan0``, ``u_chan1`` and ``u_chan3`` have two ``sg13g2_buf_2``
ahead of the driver and ``u_chan2`` two ``sg13g2_buf_4`` (run
``closure-30``). Timed flat on both levels' netlists and each corner's
parasitics, the means came out as listed below, midway between early and
late arrival.

.. table:: Mean clock arrival in flat timing, mode func (run scripts-8)

   =========== ======= =========== ============ =========== ============
   Level       Flops   Slow (ns)   Less top     Fast (ns)   Less top
   =========== ======= =========== ============ =========== ============
   top         3,919   2.945                    1.268
   u_chan0     2,969   2.988       +0.043       1.238       -0.030
   u_chan1     2,969   2.979       +0.035       1.232       -0.035
   u_chan2     2,969   2.968       +0.023       1.239       -0.029
   u_chan3     2,969   2.987       +0.043       1.244       -0.024
   =========== ======= =========== ============ =========== ============

Every partition lies within 0.043 ns of the top's registers at the slow
corner and 0.035 ns at the fast one, against the limit of 0.1 ns. The
partition's own tree and the top's do not scale alike between the slow and
fast corners, so a delay cell alone cannot balance both, and each tap and
chain are chosen for the worse of the two.

5.3 Re-timing the block
-----------------------

An integrator who times or rebuilds the block's clock tree must keep the
following in mind.

* The partition's Liberty views carry only its earliest and its latest
  clock path, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
  which its SRAM clock pins, its enable register and its latest flop set
  (tabulated in ``eq_channel/eq_channel_latency.txt``). They say nothing of
  the flops' mean. The balance target of a partition pin is the mean file
  of the corner, not the arcs.
* The mean files hold for a partition clock pin driven by an
  ``sg13g2_buf_16``. A weaker driver slows the edge into the root gate.
  Against an ideal edge at the pin, the late mean at the slow corner of the
  2.0 layout moved 0.025 ns later behind an ``sg13g2_buf_16``, 0.038 ns
  behind a ``buf_8`` and 0.118 ns behind a ``buf_2`` (run ``closure-20``).
  This was not measured again on the 3.0 layout.
* The register that drives the partition's root gate enable is clocked
  through a delay cell (``sg13g2_dlygate4sd2_1`` in release 3.0), so that
  it stands within 0.5 ns of the port registers' mean. It is left out of
  the mean files.
* The balance is checked by the project's flat timing script, which fails
  when a partition's mean lies more than 0.1 ns from the top's at either
  corner. A sign-off of the top alone times the partitions through their
  Liberty views and does not see the means.

6 Resets
========

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously, with or without its clock, and released through a two-flop
synchronizer on its own clock, so the clock must run for the release to take
effect. A third synchronizer inside the block makes the functional reset
from the core reset and the BIST hold. The sequence of each domain with
``test_mode`` low is given below, after the interface datasheet Sections
2.1 and 2.2.

.. table:: Reset sequence

   ====== ================ ============================================================
   Domain Port             Sequence
   ====== ================ ============================================================
   core   ``core_rst_n``   The core domain enters reset as the port falls. The port's
                           low time, the release and the accesses that follow it are
                           given in the interface datasheet, Sections 2 and 2.1. Core
                           registers and coefficients must then be written.
   APB    ``apb_rst_n``    The APB side enters reset as the port falls, with
                           ``apb_pready`` low, and streaming is not disturbed. Its
                           release is given in the interface datasheet, Sections 2 and
                           2.2.
   ====== ================ ============================================================

The two resets can be released in either order. In run ``signoff-30`` the
testbench's reset run passed on the RTL and on the final netlists of both
levels, and the sign-off crossing check passed the crossings of both reset
ports and of ``mbist_en``. The reset ports and ``mbist_en``
are bounded to one period of their clock into the synchronizers, and their
hold is not checked, so they may be driven asynchronously. With
``test_mode`` high the synchronizers are bypassed and the ports drive the
resets directly.

A chip bench that simulates the block with delays must follow the release
rules below, which the interface datasheet states (Sections 2, 2.1 and
11.1) and the block's own simulations with delays follow (run ``gls-3``).

.. table:: Reset release rules for a chip bench

   ==================== ==================================================================
   Case                 Rule
   ==================== ==================================================================
   release in function  at any phase of the clock. A release inside the first stage's
   mode                 recovery or removal window is taken at that edge or the next, so
                        the domain leaves reset one edge earlier or later, and a bench
                        that compares cycles must allow either
   stream handshakes at not checked within 10 ns of the fall of ``core_rst_n``, where they
   a core reset         can keep their values and a transfer belongs to the discarded
                        traffic; low from then until the core domain leaves reset
   ``test_mode``        changed only with both resets low. Leaving test mode is followed
                        by a normal reset release before any other use
   release in test mode only with both clocks stopped low for at least 50 ns before and
                        after it, since the release reaches the flops through the
                        whole reset tree with no synchronizer
   clocks in test mode  at the tester period of 50 ns or longer for everything done with
                        ``test_mode`` high, changed only while low
   ==================== ==================================================================

The swept release in function mode is simulated at both corners in every
run of the testbench, and the test-mode release with stopped clocks in its
resets run.

7 Timing
========

7.1 Port budgets
----------------

The block was closed with the budgets below, counted from the mean clock
arrival of Section 5.1, with an ``sg13g2_buf_2`` driving each input and 10 fF
on each output. The budget is the delay outside the block. Every minimum
delay is 0 ns from the same reference.

.. table:: Port budgets (urial_eq.sdc of release 3.0)

   ============================== ============== ============ ===============================
   Ports                          Delay outside  Modes        Source
   ============================== ============== ============ ===============================
   ``s_axis_*``                   2.9 ns         all          memory controller, adjacent
   ``m_axis_*``                   3.6 ns         all          display processor, across the
                                                              die
   ``apb_p*``                     9.0 ns         all          APB at 50 MHz
   ``mbist_done``, ``mbist_fail`` 40% of period  all          tester, against core_clk
   ``scan_in``, ``scan_out``      40% of period  shift,       tester at 20 MHz, chain 19
                                                 capture      against apb_clk
   ``scan_en``                    40% of period  capture,     against both clocks; held by
                                                 merged       case analysis in the others
   ``core_rst_n``, ``apb_rst_n``, one period     all          asynchronous, into
   ``mbist_en``                                               synchronizers
   ``test_mode``                  static         all but      held by case analysis
                                                 merged
   ============================== ============== ============ ===============================

``scan_out`` is untimed in func and mbist, because nothing reads it there.
The constraints also set a clock uncertainty of 0.215 ns for setup and
0.050 ns for hold, a derate of 0.95 early and 1.05 late, a maximum
transition of 1.0 ns (the SRAM views are characterized to that slew) and a
maximum fanout of 8.

7.2 Constraint modes
--------------------

The constraints select their mode by the Tcl variable ``SIGNOFF_MODE``, else
by the environment variable of that name, else func. It must be set before
the file is read, one mode a session. The modes are listed below.

.. table:: Constraint modes

   ======= ================= ===============================================
   Mode    Periods           Case values
   ======= ================= ===============================================
   func    6.25 ns, 20 ns    ``test_mode`` and ``scan_en`` held at 0
   shift   50 ns, 50 ns      ``test_mode`` and ``scan_en`` held at 1
   capture 50 ns, 50 ns      ``test_mode`` held at 1, ``scan_en`` free
   mbist   6.25 ns, 20 ns    as func
   merged  6.25 ns, 20 ns    none, for layout repair only
   ======= ================= ===============================================

Setting ``::clock_tree_built`` to 1 propagates the clocks, as for a routed
block. The partition's file leaves out its port drivers when
``::sdc_port_drivers`` is 0. Both files source a procedure file of the
sign-off command for the mean clock arrival (``at_mean_arrival``), which
resolves each port budget to ``-clock CLK -reference_pin PIN`` with PIN a
register clock pin at the mean arrival of the session's corner.

The plain files ``LEVEL_MODE_CORNER.sdc`` need no procedure file. Each holds
one mode at one corner with its case values and exceptions resolved and
every port budget written as ``-clock CLK -reference_pin PIN``, the pin that
the committed file picks on the final layout. The pick differs between the
corners, and one pin for all corners moved port slacks by up to 60 ps
through the clock reconvergence credit of the tree branch that the pin
shares with the port registers, so each corner has its own file. The
project's comparison (``reports/handoff_sdc.txt``) times every port of both
levels in all four modes at the slow, typical and fast corners with the
committed and with the plain constraints, and ``make handoff`` stops
unless every port's setup and hold slack agrees to 1 ps.

7.3 Results
-----------

The block met timing in every signed-off mode and corner. The worst slacks
are listed below. The sign-off of the top times each partition by its
Liberty views, and the project's flat run times the netlists of both levels
together on the SPEF of each corner.

.. table:: Worst slack at 6.25 ns (runs signoff-30 and scripts-8)

   ======================== ============= ============= ===========
   Analysis                 Setup, slow   Hold, fast    Run
   ======================== ============= ============= ===========
   eq_channel sign-off      +0.036 ns     +0.027 ns     signoff-30
   urial_eq sign-off        +0.299 ns     +0.088 ns     signoff-30
   flat, both levels        +0.287 ns     +0.027 ns     scripts-8
   eq_channel, capture      +17.536 ns    +0.027 ns     signoff-30
   urial_eq, capture        +23.459 ns    +0.088 ns     signoff-30
   flat, capture            +21.081 ns    +0.027 ns     scripts-8
   flat, ``scan_en`` into   +21.081 ns    +1.568 ns     scripts-8
   the partitions
   ======================== ============= ============= ===========

The flat hold figure is the same in all four modes, and the setup figure of
the first row is that of func and mbist. The flat run uses the top's
constraints with the specification's uncertainties of 0.215 ns for setup
and 0.050 ns for hold, and no extra margin on any path or port. In
release 1.3 the top's repair added 0.3 ns of hold uncertainty on 103 input
registers and repaired ``s_axis_tready`` against a budget 0.6 ns tighter,
so that those paths passed flat. Neither stands in releases 2.0 and 3.0.
The 3.0 top's repair takes the inputs on the core clock 0.1 ns earlier
than the constraints and sets them back after the repair, so the flat run
still times the committed constraints (run ``closure-30``). The worst flat
hold path runs from ``cfg_command_wdata[49]`` into the correction SRAM's
``A_DIN[49]`` in every partition at the fast corner (run ``speed-30``).
The partition's setup figure at the slow corner is the core reset's
recovery at ``clock_enable``, and its worst data path keeps +0.410 ns.

The partitions' Liberty views are written in func with ``scan_en`` at 0
and carry no scan arc, so the top's timing of shift and capture through
the partitions rests on the flat run. The flat run's logs are not part of
the hand-off set.

7.4 Simulation with delays
--------------------------

The hand-off carries one SDF file a corner for simulation of the final
netlists with the layout's delays, ``delays/urial_eq_slow.sdf`` and
``delays/urial_eq_fast.sdf``. Each is flat: it was written from both final
netlists linked as one design, with the top's SPEF and the partition's
SPEF on each of ``u_chan0`` to ``u_chan3``, so it annotates
``urial_eq/urial_eq.v`` together with ``eq_channel/eq_channel.v``, and the
instances of the partitions are named through their instance
(``u_chan0/...``). Its properties are listed below.

.. table:: SDF files of the hand-off

   ============================ ==================================================================
   Property                     Value
   ============================ ==================================================================
   corners                      slow (1.08 V, 125 C) and fast (1.32 V, -40 C cells, -55 C SRAMs)
   delays to annotate           maximum from the slow file, minimum from the fast file
   derate                       none, the 5% derate stays a margin of static timing
   clear and preset arcs        annotated, clear-to-Q included
   mode                         written with ``test_mode`` and ``scan_en`` free, so that scan
                                and test-mode paths carry delays too
   SRAM read data               every macro's ``A_BIST_CLK`` to ``A_DOUT`` arcs carry the
                                Liberty's ``A_CLK`` figures
   SRAM checks                  setup and hold windows of the Liberty for every pin
   ============================ ==================================================================

The kit's SRAM model gives its ``A_BIST_CLK`` path to ``A_DOUT`` a default
delay of 1.0 ns, and the block ties both clock pins of every macro to one
net, so without the added arcs a simulator would take the 1.0 ns path and
read data would arrive about 4.3 ns early at the slow corner. The model's
timing checks drive no behaviour, and its enable checks act only while the
enable is high at the clock edge. The block's own runs therefore check
every SRAM pin against the Liberty windows outside the model (verification
datasheet, Section 10.2.5), and a chip bench that relies on the SRAMs'
timing needs the same.

The SDF holds the block's clock trees from its clock pins. The block's own
runs delay each clock pin so that the mean clock arrival of all registers
of the clock falls 1.25 ns after the bench's edge, and count every input
and output budget from that reference edge. The means that they used are
listed below.

.. table:: Mean clock arrival of all registers, flat (run gls-3)

   ========== ========= =========
   Clock      Slow (ns) Fast (ns)
   ========== ========= =========
   core_clk   3.012     1.219
   apb_clk    0.970     0.405
   ========== ========= =========

The runs of the hand-off's summaries were made on the same netlists and
SPEF. ``reports/gls_summary.txt`` gives the verdict and figures of every
run, and ``reports/gls/CORNER_RUN.txt`` the summary of one run at one
corner, CORNER being ``slow`` or ``fast`` and RUN one of the 12 testbench
runs, ``scan_shift`` or ``scan_capture``. Each summary gives the bench's
verdict, the cycles compared with the RTL and the parting, the port and
SRAM pin breaches with the least SRAM margins, one read's DOUT time, and
the timing check violations by class. In runs ``gls-3`` and ``eco-32`` all
28 runs passed.
At the slow corner the bist run reports 30 violations, 25 of them 5.2 to
6.0 ns after BIST entry and 5 at a core reset, with 7 SRAM pin breaches
after BIST entry. The resets run reports 23, at a core reset and at APB
resets. All of them lie in the classes that the verification datasheet,
Section 10.2.7, accepts. A chip bench that
runs the block's BIST or resets with these files will see the same kinds
of messages there.

The set is run from the repository by ``make gls`` with the view variables
naming the final netlists and corner SPEF files of both levels
(``TOP_FINAL_NETLIST``, ``CHANNEL_FINAL_NETLIST``, ``TOP_SLOW_SPEF``,
``TOP_FAST_SPEF``, ``CHANNEL_SLOW_SPEF``, ``CHANNEL_FAST_SPEF``) and
``GLS_SPEF_RULES`` empty, and with ``GLS_DESIGN`` and ``GLS_BENCH`` naming
the RTL and testbench of the release. ``GLS_CORNERS`` and ``GLS_TESTS``
choose corners and runs, and the results are written under
``CHECK_BUILD/gls``. ``make check-scripts-eco`` runs it on the release 3.2
databases with the patched RTL and testbench.

8 Test and BIST
===============

8.1 Scan
--------

The scan test follows the protocol of the interface datasheet, Section
11.1, which ``test/urial_eq_test_protocol.rst`` repeats. Both resets are
held low while ``test_mode`` rises and while it falls, and high from the
first load to the last unload. ``scan_en`` high opens every clock gate and
selects the scan inputs, and both clocks then run at up to 20 MHz for the
shift. Each pattern lowers ``scan_en`` for one shift period, gives one
capture pulse on ``core_clk`` or on ``apb_clk`` but never on both, and
raises ``scan_en`` a period before the unload. After the test the block
must leave reset by the normal sequence, because the synchronizers, the
BIST controller and the functional hold keep the last unloaded bits.

The 20 chains run from ``scan_in[n]`` to ``scan_out[n]``. Chain c of
partition p is chain 4p + c, chains 16 to 18 are the top's core chains and
chain 19 its APB chain. ``test/urial_eq_chain_order.txt`` gives each chain's
scan input, scan output, clock and flops in shift order, the first flop
being the one next to ``scan_in``. A load takes as many shift cycles as the
longest chain holds. Every spare flop of Section 10 stands in a chain of its
clock domain, so the chains are longer than the functional registers alone.
On the 3.0 final netlists, with all 32 spare groups of each partition and
the top's 16, the chains hold 16,065 flops, and the longest holds 1,306, so
a load takes 65.3 us at 20 MHz and a set of N patterns
(1,309 N + 1,306) x 50 ns. Release 2.0 had 16,058 flops and a longest
chain of 1,305, and its chain order file does not fit a 3.0 part. A spare
group that a later partition layout leaves out at its ECO stage shortens
one chain by one flop. The final lengths are given below.

.. table:: Chain lengths on the 3.0 final netlists (run scan-2)

   ============================== ============= ======== ============
   Chains                         Clock         Flops    Spare flops
   ============================== ============= ======== ============
   4p, 4p + 3 (p = 0..3)          core_clk      742      8
   4p + 1 (p = 0..3)              core_clk      743      9
   4p + 2 (p = 0..3)              core_clk      740      7
   16                             core_clk      1,306    4
   17                             core_clk      1,306    4
   18                             core_clk      1,305    4
   19                             apb_clk       280      4
   ============================== ============= ======== ============

The SRAMs carry out whatever their pins and the scanned BIST controls ask
during shift and capture, so their read data is unknown to the test. The
704 flops that capture it, the read-word register bits of the 14 SRAMs, are
listed in ``test/urial_eq_masked_flops.txt`` with the SRAM behind each, and
an ATPG run must treat their captured values as unknown. They are the same
flops as in release 2.0. The memory
contents are undefined after a scan test, and the coefficients must be
written again.

Each chain was shifted in simulation on the final netlists with both
clocks at 50 ns, and each compared 96 bits with none wrong
(``reports/scan_shift.log``). The shift script also compares each spare
flop's output with the bit due at its place in the chain. On the 3.0 final
netlists (run ``scan-2``) every one of the 144 spare flops carried 41 to 58
zeros and 38 to 55 ones with none wrong. The capture was simulated on the same
netlists by the protocol, with 32 random patterns on each clock: every
unmasked flop of every chain was unloaded and compared with the value that
the netlist computes in one cycle from the same state set directly, 983,104
bits in all with no mismatch (``reports/scan_capture.txt``). The run then
left test mode by the protocol and passed a BIST. In release 2.0 the
capture mode is signed off at the slow, typical and fast corners at both
levels, and the flat run times ``scan_en`` into the partitions
(Section 7.3). The 3.0 figures of that timing come with its sign-off.

No ATPG tool is installed, so no pattern set and no stuck-at coverage
figure is delivered. The protocol, the chain order, the capture
constraints (``LEVEL_capture_CORNER.sdc``) and the masked flops are what an
ATPG run needs from the block.

8.2 Memory BIST
---------------

BIST runs in functional mode with both clocks at their functional rates.
Raising ``mbist_en`` runs March SS (22 operations a word) on all 14 SRAMs in
lock step, which is 22 x 256 = 5,632 operations. The block discards traffic
and holds its functional logic in reset while it runs. The tester waits for
``mbist_done``, reads ``mbist_fail``, which is valid with it, and lowers
``mbist_en``. Both outputs hold until then. The block is left in its reset
state, and the coefficients must be written again.

In run ``scripts-8`` ``mbist_done`` rose 5,646 core cycles after
``mbist_en``, which is 35.3 us at 6.25 ns, with ``mbist_fail`` low and
every bit of BIST_FAIL clear. The testbench's note in ``reports/bist.log``
counts 5,647 cycles for the same rise, so the tester should wait for
``mbist_done`` rather than count cycles. The SRAM behind each bit of
BIST_FAIL is listed below. The instances of bits 0 to 11 lie in partition
instance ``u_chan0`` to ``u_chan3`` of channel c, and those of bits 12 and
13 in the top.

.. table:: BIST_FAIL bits (run scripts-8, c = 0..3)

   ====== ================================ ============================================== ================================
   Bit    Memory                           Instance                                       Macro
   ====== ================================ ============================================== ================================
   3c     segment buffer of channel c      ``u_unpacker.u_sram.g_macro.u_macro``          RM_IHPSG13_1P_256x32_c2_bm_bist
   3c + 1 correction memory of channel c   ``u_correction.u_sram.g_macro.u_macro``        RM_IHPSG13_1P_256x64_c2_bm_bist
   3c + 2 FIR memory of channel c          ``u_fir.u_sram.g_macro.u_macro``               RM_IHPSG13_1P_256x48_c2_bm_bist
   12     output buffer, even beats        ``u_merge.g_bank[0].u_buffer.g_macro.u_macro`` RM_IHPSG13_1P_256x64_c2_bm_bist
   13     output buffer, odd beats         ``u_merge.g_bank[1].u_buffer.g_macro.u_macro`` RM_IHPSG13_1P_256x64_c2_bm_bist
   ====== ================================ ============================================== ================================

9 SRAM timing models
====================

All 14 SRAMs are macros of the PDK, and every timing and power figure of
this note rests on the PDK's Liberty views of them, listed below. Their
clock-to-output and input hold set the block's clock (specification
Section 5).

.. table:: SRAM views

   =============================== ===== =================================================
   Macro                           Count Liberty views
   =============================== ===== =================================================
   RM_IHPSG13_1P_256x32_c2_bm_bist 4     ``_slow_1p08V_125C``, ``_typ_1p20V_25C``,
                                         ``_fast_1p32V_m55C``
   RM_IHPSG13_1P_256x48_c2_bm_bist 4     as above
   RM_IHPSG13_1P_256x64_c2_bm_bist 6     as above
   =============================== ===== =================================================

The sign-off of each level found no difference between each macro's
Liberty view and its LEF. The figures of this note rest on the SRAM models
as follows.

.. table:: Models behind each figure

   ====================================== =================================== ==========
   Figure                                 Models                              Marked
   ====================================== =================================== ==========
   slack of both levels and flat slack    slow and fast SRAM views            measured
   partition Liberty views and latency    SRAM views of each corner           measured
   top Liberty views and latency          partition Liberty views             estimate
   power, static drop, feed currents      typical SRAM view, one access       estimate
                                          energy a pin event without
                                          dependence on slew or load
   ====================================== =================================== ==========

10 Spare cells
==============

Both levels carry groups of spare cells for a metal-only ECO. Each group
holds the cells below, placed together in free row space, with its gate
inputs and its flop's data input tied low by ``sg13g2_tielo`` cells of at
most seven loads each.

.. table:: Cells of one spare group

   ======================== ===== ============
   Cell                     Count Area (um2)
   ======================== ===== ============
   ``sg13g2_inv_1``         2     10.9
   ``sg13g2_nand2_1``       2     14.5
   ``sg13g2_nor2_1``        2     14.5
   ``sg13g2_a21oi_1``       1     9.1
   ``sg13g2_o21ai_1``       1     9.1
   ``sg13g2_xor2_1``        1     14.5
   ``sg13g2_mux2_1``        1     18.1
   ``sg13g2_sdfrbpq_1``     1     63.5
   ``sg13g2_tielo``         4     29.0
   group                    15    183.3
   ======================== ===== ============

The partition carries 32 groups on an even grid over the logic between its
SRAM strips, one for each 150 x 150 um, and each of the four copies carries
them alike. All 32 were kept, at a utilization of 55.95% against the limit
of 55.95% (run ``signoff-30``), where release 1.2 had left five out. The
top carries 16 groups in its band, four beside the registers of each of ``u_regs``,
``u_scheduler`` and ``u_merge`` and four spread along the band. The
instances of group NN are named ``spare_gNN_MASTER_K`` and its tie cells
``spare_gNN_tie_K``. The places, cells and clock of every group are listed
in the generated document *Urial-EQ spare cells*.

Every gate output is left open. The flop's data pin is tied low, and its
clock pin is a sink of the nearest leaf of its domain's gated clock: the
root gate's output in the partition, and ``core_clk`` or ``apb_clk`` at the
top. Its reset pin takes the reset that most registers of that domain take,
after the test-mode bypass: ``func_rst_n`` in the partition, and the
functional or APB reset at the top. Its scan enable pin takes ``scan_en``,
and the flop stands in a scan chain of its domain, just ahead of the nearest
chained register, with its output on the net ``scan_INSTANCE_q``. Both the
reset and the scan enable reach it through the buffer trees of the
functional registers, within the fanout limit of 8. Where the partition's
ECO stage leaves a group out, the chain is closed around its flop, and the
stage's report lists the moved pins. An ECO that uses a spare flop proceeds
as follows.

#. Move its data pin from the tie net to the new logic.
#. Keep the reset, scan enable and scan input as they are. The flop stays
   in its chain, so the chain order is unchanged and the new logic is
   reached by the scan capture test.
#. Keep the clock pin as it is. It is already balanced as a leaf sink, so
   the clock tree needs no change.

A spare gate is used by moving its inputs from the tie nets and connecting
its output. Every change is made in the metal layers, with only the
changed nets routed again, and both levels are signed off again.

11 Metal-only ECO
=================

11.1 Method
-----------

A metal-only ECO changes the function of a released layout by rewiring its
spare cells (Section 10). No cell is added, removed, resized or moved, and
the ports, pins, pin order, outline, clock tree and held layers of both
levels stay as released. Only the edited nets are routed again, in Metal1 to
Metal4, so the chip needs new masks for Metal1 to Metal4 and Via1 to Via3
alone. ID bits 7:0 count the metal revisions of a base, so the first metal
ECO of release 2.0 reads 0x4551_0201.

The ECO starts from the final databases of the release, which ``make
signoff`` rebuilds in a clone at the release's commit (README, Section 1).
The RTL, model, testbench, constraints and layout scripts of that commit
must stay unchanged in the ECO's tree, so that the start databases are
rebuilt exactly. The changed RTL, model and testbench are therefore kept
apart from the tree's files and reach synthesis, sign-off and the hand-off
through a copy in the build folder. Release 1.3 kept them as patches
applied to such a copy (Section 11.7).

The steps of each level are run by make and write under ``build/eco/LEVEL``.
The ECO itself is one patch script a level, named by ``ECO_PATCH_eq_channel``
or ``ECO_PATCH_urial_eq``. A level without a patch script keeps its start
database, and the top then takes the partition's start views and GDS. The
steps are listed below.

.. table:: Steps of a metal-only ECO

   ===================================== ======================================= ====================================
   Step                                  Target or file                          Result
   ===================================== ======================================= ====================================
   layers of the nets to be tapped       ``make eco-query-LEVEL``                ``query.rpt``
   patch and held-layer check            ``flow/eco/patch.tcl`` with the patch   ``patch.rpt``, ``touched_nets.rpt``,
                                         script                                  ``edited_nets.txt``, ``patched.def``
   route of the edited nets alone        ``flow/eco/route.tcl``                  ``routed_scratch.def``
   splice                                ``flow/eco/splice.py``                  ``spliced.def``
   final database, netlist and checks    ``flow/eco/LEVEL_final.tcl``            ``final/LEVEL.def``, ``.odb``, ``.v``
   wiring comparison                     ``flow/eco/compare_wiring.py``          ``final/wiring.rpt``
   GDS, parasitics and views             ``make eco-LEVEL``                      ``final/LEVEL.gds``, ``abstract/``
   partition LEF comparison              ``flow/eco/compare_lef.py``             ``abstract/lef_compare.txt``
   changed masks                         ``make eco-masks-LEVEL``                ``build/eco/masks/LEVEL.txt``
   sign-off                              ``make signoff-eco-LEVEL``              ``build/eco/signoff_LEVEL/``
   ===================================== ======================================= ====================================

11.2 Patch script
-----------------

The patch script is Tcl for the router and runs in ``flow/eco/patch.tcl``
after the start database is read. Synthesis keeps the names of the RTL
registers but not those of gates and nets, so the script reaches every net
from a register through the pins and drivers of the netlist, and checks
each cell that it passes against its expected master. It picks the spare
groups nearest the logic that it taps, and gives the cells that it uses as
a patch table: group, master, index and the role of each pin. A role names
a net of the start database or, on first use as an output, a new net named
with the prefix ``ECO_NET_PREFIX``. The procedures of ``flow/eco/common.tcl``
for the script are listed below.

.. table:: Procedures of a patch script

   ======================================= ==========================================================
   Procedure                               Use
   ======================================= ==========================================================
   ``eco_register NAME``                   the instance of an RTL register bit, by its kept name
   ``eco_pin_net INSTANCE PIN``            the net on a pin
   ``eco_driver NET MASTER``               the cell that drives a net, checked against its master
   ``eco_role ROLE NET``                   a net of the start database named as a role
   ``eco_centre NAMES``                    the centre of a list of instances, in um
   ``eco_nearest_groups X Y SKIP``         spare groups by distance from a point, nearest first
   ``eco_spare GROUP MASTER INDEX``        a spare cell whose inputs are still on its group's ties
   ``eco_use_spares TABLE``                every pin of every cell of a patch table moved to the net
                                           of its role
   ``eco_rewire INSTANCE PIN ROLE``        one pin of a cell that keeps its place moved to a role
   ======================================= ==========================================================

Every cell used is written to ``patch.rpt``, whose first column the
floorplan check reads. ``make check-floorplan FLOORPLAN_CHANNEL_USED=...
FLOORPLAN_TOP_USED=...`` with the two patch reports lets exactly the
spares listed there leave their ties. Without a report no spare may leave
its tie. A spare flop is used as Section 10 describes.

11.3 Held layers
----------------

The layers that an ECO may not change, and the layers that it routes on,
are listed below.

.. table:: Layers of a metal-only ECO

   ========== ================================================ ======================
   Level      Held                                             Routed
   ========== ================================================ ======================
   eq_channel Metal5, Via4, TopVia1, TopMetal1                 Metal1 to Metal4
   urial_eq   Metal5, Via4, TopVia1, TopMetal1, TopVia2,       Metal1 to Metal4
              TopMetal2
   ========== ================================================ ======================

An edited net loses its whole wire and is routed again below Metal5, so a
net whose wire reaches Metal5 or Via4 cannot be tapped or moved. Before the
patch is fixed, ``make eco-query-LEVEL ECO_QUERY_NETS="..."`` lists the
layers of each named net in the start database, given as a net name, as
``INSTANCE/PIN`` or as ``REGISTER:PIN``, and names those that reach a held
layer. The patch must take the value of such a net from other nets. The
patch step repeats the query on every net of the start database that the
patch touches and stops if one of them reaches a held layer.

11.4 Routing and splice
-----------------------

The edited nets are routed in a scratch session that reads the patched DEF
and turns every other net with a wire into special wiring, so that the
router can neither move nor reroute it. Only the edited nets are then
routed, on Metal1 to Metal4. Antennas are repaired with metal bridges
alone, since no diode may be added, and the session stops on any router
marker. The held nets lose their special wiring again before the DEF is
written, because DEF has no form for some of the router's patches as
special wiring.

The splice takes the statements of the edited nets from the scratch DEF
into the patched DEF and leaves every other statement as it was. It fails
if an edited net is missing from either DEF, still has wire in the patched
one or connects other pins in the scratch one. The final session reads the
spliced DEF, writes the database, DEF and netlists, and stops on router
markers, antenna violations, placement faults or open supply pins. The
partition's final session also times the layout on its own extraction and
checks the SRAM clock leads.

11.5 Comparisons
----------------

Three comparisons hold what must not change. Each fails on any
difference.

* The wiring comparison reads the start and the final DEF of a level. Every
  component, pin and supply net must be unchanged, every net not listed as
  edited must keep its wire, and every clock net must be unchanged.
* The partition's LEF written from the ECO database must equal its start
  LEF in every pin and obstruction, so that the top places the ECO
  partition without change.
* The masks check compares the start and the ECO GDS of a level layer by
  layer (``make eco-masks-LEVEL``, or ``make check-masks MASKS_BEFORE=...
  MASKS_AFTER=...`` for any two GDS). It fails if a layer other than the
  drawing, pin, label and text layers of Metal1 to Metal4 and Via1 to Via3
  differs, if no layer differs, or if either GDS cannot be read. The layers
  that differ are the masks that the chip needs.

11.6 Sign-off
-------------

Each level is signed off on a configuration of its own for the ECO, named
by ``ECO_SIGNOFF_LEVEL``. It is the level's configuration with the design
description, synthesized netlist, DEF and GDS of the ECO, and a ``[frozen]``
section on the start DEF with goals on the cells and rerouted nets. The
goal on rerouted nets is the number of nets that the patch edits, fixed
before the first run. Part of the partition's configuration of release
1.3 is shown below.

::

   [frozen]
   start = "build/eq_channel/final/eq_channel.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
   reason = "release 1.3 rewires spare gates on Metal1 to Metal4 only"

   [[goal]]
   figure = "cells_added"
   max = 0

   [[goal]]
   figure = "nets_rerouted"
   max = 43

Goals on ``cells_removed``, ``cells_resized`` and ``cells_moved`` follow in
the same form. The top's section adds TopVia2 and TopMetal2 to the held
layers and reads the partition's ECO run from its report, so a patched
partition is signed off first. The equivalence check of the sign-off
command proves each ECO netlist against the changed RTL synthesized again.

11.7 Release 1.3
----------------

Release 1.3 was made by this method on the layouts of release 1.2, at
commit 6538bfb and declared at commit 7293eca. It made the output range
symmetric, so that a rounded value of -32768 or below gives 0x8001, and
set ID to 0x4551_0101. Both changes are part of the RTL of release 2.0.
The figures below come from the ECO runs (run ``eco-1``) unless another
run is named.

The partition's change stands in all four copies. Bit 0 of the output
register ``u_round.smp_data`` loads the value below in place of d0, where
dN is the data input of bit N in release 1.2, sign is bit 22 of the
rounded value and r14 its bit 14.

::

   d0 | (sign & ~d1 & ... & ~d13 & ~(not_overflow & r14))

The net of d14 carries Metal5 and Via4 in release 1.2, which the held-layer
query showed, so it was not tapped. With the sign set, ~d14 equals the
negative overflow or ~r14, which the last term gives. At the top, bit 0 of
the APB read data register ``u_regs.apb_prdata`` loads d0 | (id_word &
read_strobe). The cells used are listed below.

.. table:: Spare cells used by release 1.3 (run eco-1)

   ========== ============= ==================================== ============================================
   Level      Group         Cells used                           Function
   ========== ============= ==================================== ============================================
   eq_channel ``spare_g18`` 2 nor2_1, 2 nand2_1, a21oi_1,        zero tests of d1 to d6, the bit 13 and bit
                            mux2_1, o21ai_1                      14 terms, beside the saturation gates
   eq_channel ``spare_g22`` 2 nor2_1, 2 nand2_1, a21oi_1,        zero tests of d7 to d12, d0 inverted and
                            inv_1, o21ai_1                       the clip of bits 1 to 8, beside the output
                                                                 register
   eq_channel ``spare_g23`` o21ai_1, mux2_1                      clip of bits 9 to 14 and the new data input
                                                                 of ``smp_data[0]``
   urial_eq   ``spare_g09`` a21oi_1, inv_1                       the new data input of ``apb_prdata[0]``
   ========== ============= ==================================== ============================================

The partition used 16 gates and the top 2, and no spare flop. The
partition's ECO edited 43 nets (27 nets of release 1.2, tie nets included,
and 16 new ones) and the top's 7 (5 and 2). The figure below shows the
partition's ECO.

.. figure:: eq_channel_eco.png
   :width: 480

   Spare groups 18, 22 and 23 of ``eq_channel`` and the wires of the 43
   edited nets by layer, from the partition's release 1.3 ECO DEF (run
   ``eco-1``).

The layers that differ between the release 1.2 and 1.3 GDS of each level
are listed below, with the polygons and area of the exclusive OR of the
two layouts. The top's figures include the four copies of the partition.

.. table:: GDS layers changed by release 1.3 (run scripts-6)

   ========= ================ ========== ============ ========== ============
   GDS layer Kit layer        eq_channel eq_channel   urial_eq   urial_eq
                              polygons   area (um2)   polygons   area (um2)
   ========= ================ ========== ============ ========== ============
   8/0       Metal1.drawing   55         2.347        228        10.767
   19/0      Via1.drawing     79         2.180        328        9.090
   10/0      Metal2.drawing   166        152.900      702        669.589
   29/0      Via2.drawing     202        6.977        846        29.279
   30/0      Metal3.drawing   135        300.266      559        1,286.340
   49/0      Via3.drawing     99         3.574        402        14.512
   50/0      Metal4.drawing   49         439.626      199        1,760.526
   ========= ================ ========== ============ ========== ============

Every other layer of both GDS was equal, the pin and text layers of Metal1
to Metal4 included, so release 1.3 needed seven new masks. The frozen
check of both levels found the base layers, ports, pins, pin order,
outline, clock tree and held layers unchanged with no exception listed. It
counted no cell added, removed, resized or moved, and 43 nets rerouted in
the partition and 7 at the top, the goals fixed before the first ECO run.
The wiring comparison found every net but the edited ones unchanged, among
them every clock net (920 in the partition and 1,125 at the top). The
partition's ECO LEF equalled its release 1.2 LEF in every pin and
obstruction (281 pins and 14 obstruction lines), and so did the top's
hand-off LEF (288 pins and 16 obstruction lines, runs ``release-1.2`` and
``release-1.3``). The new wires ran beside some clock nets and moved every
SRAM clock lead of the partition by about 14 ps (run ``scripts-6``).

11.8 Release 3.2
----------------

Release 3.2 was made by this method on the top of release 3.0 (run
``eco-32``). The register unit's core side takes no access in the core
cycle after BIST entry, and an access in ``CORE_RELEASE`` waits there,
because the functional clear reaches its inputs up to 10.2 ns after E at
the slow corner. It also takes no access in the two core cycles after BIST
in which the functional reset still holds its registers. ID reads
0x4551_0302. The RTL change stands as patches in ``eco/``, applied to a
copy of the 3.0 sources by ``make eco-src``, and ``flow/eco/urial_eq.tcl``
rewires ten spare cells of the top's groups g12, g08 and g03. The 30 edited
nets were routed on Metal1 to Metal4 with every other wire held. The
partition keeps its 3.0 layout, and no pin, component or clock net of the
top changed. Release 3.1 (run ``eco-31``), which held the register unit at
BIST entry alone, was signed off and not released.

.. figure:: urial_eq_eco.png
   :width: 640

   Spare groups and edited wires of the release 3.2 ECO (run ``eco-32``).

The ECO top is signed off by ``signoff/urial_eq_eco.toml``, which holds the
limits of release 3.0, proves the ECO netlist against the patched RTL
synthesized again and holds the layout to its start in its ``[frozen]``
table. Timed flat, its setup margin at the slow corner falls from +0.287 to
+0.039 ns, on the path from ``entry_settle`` through a spare multiplexer
into the register read data, and hold keeps +0.097 and +0.027 ns at the
slow and fast corners (run ``eco-32``). The flat figures of Section 7.3 are
those of release 3.0 otherwise.

12 Software
===========

The coefficient memories are undefined after a core reset and after a BIST
run. Software must write every correction word and FIR set that the
channel's segments use before it enables the channel. A coefficient access
to an enabled or busy channel completes with PSLVERR.

13 Not checked
==============

The items below were not checked in runs ``signoff-30``, ``scripts-8`` and
``release-3.0``, nor for release 3.2 in runs ``eco-32`` and ``bench-33``.

* Current density in the grid, and dynamic drop. The drop analysis is
  static, at the typical corner, with the supplies ideal at the feed points.
* Power, drop and feed currents at the slow and fast corners, glitch power,
  and SRAM power beyond the typical view's access energy.
* ATPG patterns and stuck-at fault coverage, since no ATPG tool is
  installed. The capture simulation uses random patterns, and on
  ``apb_clk`` they change few flops, because the APB registers mostly hold
  their values.
* Timing of modes shift, capture and mbist through the Liberty views, which
  are written in mode func alone. Those modes were timed on the netlists at
  sign-off, and shift and capture across the partitions by the flat run.
* The top's Liberty views against flat timing of both levels, and flat
  timing and clock balance at the typical corner, since the flat run covers
  the slow and fast corners only. The typical mean file of the partition is
  shipped but not checked flat.
* The plain constraints in any timer but the router, with which the
  comparison was made. The router's slack differs from the sign-off's by up
  to 92 ps on some partition ports with either file (run ``release-1.1``).
* The reference register of each port budget lies inside the block's clock
  tree, so port paths that share its branch earn a clock reconvergence
  credit of up to about 0.1 ns that a register outside the block would not
  give.
* Density, which the sign-off command does not check. The PDK's extra DRC
  rules, which a release run leaves out for a level of over 10,000 cells,
  ran in the whole sign-off runs of both levels and passed. The top's run took each partition as a black box, since
  the partition's own run had passed the same rules on the same GDS, and
  the SRAMs inside it are the PDK's, whose layouts hold Metal1 pin shapes
  off the 5 nm grid. ``make check-offgrid`` found every vertex of the top's
  merged GDS outside the kit's SRAMs on the grid.
* The top's LVS inside the partitions and the SRAMs, which it treats as
  black boxes. The partition passed its LVS at its level, and the SRAMs are
  the PDK's.
* Some LEF58_ENCLOSURE rules, which the router's checker skips, and the
  non-default spacing rules, which were checked against the LEF spacing.
* A full proof of the partition's netlist against its RTL. 659 of 9,548
  compare points rest on 20,000 random cycles.
* The asynchronous clear that ``func_hold`` drives at BIST entry settles
  after E+1 at 3,719 endpoints at the slow corner, with the derate, in 14
  groups whose consequence is contained (run ``bistentry-3``). Release 3.2
  fixes the 81 endpoints that were not contained. The simulation with
  delays reports setup violations and SRAM pin breaches at those endpoints
  5.2 to 6.0 ns after E (run ``gls-3``). Their base-layer fix, a stop of
  the partitions' clocks at E+1 and E+2, is given in run ``bistentry-3``.
  Release 2.0 has the same weakness.
* The contained lists that judge the violations at BIST entry and at a
  core reset stand in the repository (``tests/``) and are not part of the
  hand-off.
* Simulation with delays at the typical corner, and with the chip's own
  clock tree and drivers. The block's runs annotate the slow and fast
  corners and delay its clock pins to a fixed reference.
* The testbench run ``bist_exit`` with the layout's delays. It ran on the
  ECO netlist without delays.
