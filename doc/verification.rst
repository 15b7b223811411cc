.. ============================================================================
.. verification.rst
.. Project sign-off scripts beside the sign-off command
.. ============================================================================

====================================
Urial-EQ verification scripts
====================================

1 Design
========

The sign-off command judges each level of Urial-EQ on its own. Fifteen
scripts of the project check what it does not measure: the scan chains, the
scan capture and memory BIST on the netlists of both levels, unknown control outputs, timing
across the hierarchy, the stream handshakes at BIST entry and reset
assertion, the functional clear at BIST entry, every testbench run on the
netlists with the layout's delays at both corners, the power ratios between the testbench's runs, the
combined static drop, the floorplan of the final layouts, the SRAM clock
lead of each level, the drawing grid of the top's GDS outside the kit's
SRAMs and the antennas of nets that cross the partition edge. Each script has
a make target, prints its figures and ends with a PASS or FAIL line. A script
that cannot run (a missing netlist, report, parasitics file or tool) fails.

``make check-scripts`` runs sixteen checks, since the lead and antenna
scripts run at each level, continues past a failure and fails if any of
them failed. ``make check-scripts-eco`` runs the same checks on the ECO
top of release 3.2 with the 3.0 partition, and adds the accesses across
BIST entry and exit and the changed masks (Section 10.3). A further check, the timing comparison of the plain hand-off
constraints, runs inside ``make handoff`` (Section 3.11). The scripts of
the 160 MHz grade are described in Section 9, and those of releases 3.1
and 3.2 in Section 10.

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
   check-capture      scripts/check_capture.py          random patterns loaded, captured on one clock  no mismatch on an
                                                        and unloaded by the test protocol              unmasked flop, BIST
                                                                                                       passes after exit
   check-xprop        scripts/check_xprop.py            control outputs in four-state simulation       never unknown after
                                                                                                       reset
   check-flat-timing  scripts/check_flat_timing.py      setup and hold of both levels timed flat, in   WNS at least 0
                                                        func, shift, capture and mbist at slow and
                                                        fast, and scan_en into the partitions
   check-bist-entry   scripts/check_bist_entry.py       stream handshake falls at BIST entry and       port budgets,
                                                        core_rst_n to the stream ports, timed flat     10 ns
   check-bist-clear   scripts/check_bist_clear.py       the functional clear at BIST entry into every  between the hold of E
                                                        SRAM pin, gate enable and flop input, timed    and the setup of E+1,
                                                        flat with the derate                           or contained
   gls                scripts/gls.py                    every testbench run, the scan shift and the    every violation in
                                                        scan capture on the netlists with the delays   its class, no port,
                                                        of each corner                                 SRAM or RTL mismatch
   check-power        scripts/check_power.py            power of the full-load, one-channel and idle   15% and 40%
                                                        runs from netlist activity
   check-ir           scripts/check_ir.py               drop of each level and of both added at full   0.8% a level, 0.72%
                                                        load                                           at the top, 1.6%
   check-bist         scripts/check_bist.py             testbench bist run on the netlists             all 14 SRAMs pass
   check-floorplan    scripts/check_final_floorplan.py  partition utilization with the spares,         55.95%, 40 um,
                                                        channels between partitions, spare groups      24 to 32 and 16
                                                        of both levels inside their areas              groups
   check-lead-        flow/eq_channel/                  SRAM clock lead over every facing flop on      0.44 to 0.76 ns
   eq_channel         check_sram_lead.tcl               the final slow-corner wires
   check-lead-        flow/urial_eq/                    output buffer clock lead over every facing     0.44 to 0.76 ns
   urial_eq           check_sram_lead.tcl               flop on the final slow-corner wires
   check-offgrid      scripts/check_offgrid.py          every vertex of the top's GDS against the      no vertex off the
                                                        drawing grid, the kit's SRAMs set apart        grid
   check-antenna-     flow/urial_eq/antenna.py          stricter copy of the PDK's antenna deck on     ratio 180 on
   urial_eq                                             the top's GDS                                  metal, none other
   check-handoff-sdc  scripts/check_handoff_sdc.py      every port timed with the committed and the    equal within 0.5 ps
   (make handoff)                                       plain hand-off constraints, each level, mode
                                                        and corner
   ================== ================================= ============================================== =====================

``make gatesim-bist-entry``, which simulates the bist and resets runs with
slow corner delays against the RTL's samples at the port budgets, left the
list in release 3.1 (Section 9.5).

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
of the eight mode and corner pairs is timed in a session of its own, with the
top's constraints read in that mode and clocks propagated. The slow corner
uses the 1.08 V, 125 C views with the maximum RC parasitics, and the fast
corner the 1.32 V views with the minimum RC parasitics. Setup and hold WNS
and TNS are printed for every pair, and a negative WNS fails. In capture the
script also reports the worst setup and hold from ``scan_en`` through the
partitions' ``scan_en`` pins and prints those paths, since the partitions'
timing views carry no scan arc and the top's sign-off cannot time them. A
capture session without these figures fails.

In mode func the script also reports the mean clock arrival of the top's
``core_clk`` registers and of each partition's flops, midway between early
and late as the port budgets count them, at both corners. A partition's
flops leave out its SRAM clock pins and the register that drives its root
gate's enable, which runs on the ungated clock. A partition whose mean lies
more than 0.1 ns from the top's at either corner fails the check, and a
func session without these figures fails too. On the release 1.2
databases the check failed with the partitions 0.12 to 0.29 ns early at the
slow corner and 0.09 to 0.15 ns early at the fast one.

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
``u_chan0/u_fir.u_sram.bist_write`` with both kinds of parasitics. The top
was later rebuilt on the partition's corner-timed views, and on that layout
the corner files gave setup +0.214 ns at the slow corner and hold +0.019 ns
at the fast one (runs ``closure-1`` and ``release-1``).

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
cells left out, spare cells counted, over the core area of the partition's
settings. It must not exceed ``CHANNEL_UTILIZATION_TARGET`` (55.95%, which
keeps 0.05% below the 56% that fixed the outline). In the final top DEF the
four instances of ``eq_channel`` must stand in one row, and each channel
between neighbours must be between 0 and ``URIAL_CHANNEL_GAP`` (40 um)
wide.

The spare groups are counted at both levels: 24 to 32 in the partition,
inside the logic between its SRAM strips, and 16 at the top, above the
partitions. Each group must be complete, with every gate input and the
flop's data input on a tie net of its own group driving at most seven pins,
and its flop's clock on a net with other clock sinks. The flop's scan
input, scan enable and reset must be on no tie. Its reset, traced back
through buffers and inverters, must be the one that most registers of its
clock domain take, and its scan enable must come from ``scan_en``, both on
nets of at most eight loads. Its scan input must come from a scan flop or a
scan input port, and its output must reach exactly one scan input or scan
output. The same spare check runs in continuous integration on the
partition after global placement, where it must find all 32 groups. The
chain check of that target holds spare flops to the chains like any other
scan flop, and so do the scan shift and capture scripts. The shift script
also compares each spare flop's output with the bit due at its place, and
fails a spare that carried a wrong bit or only one value.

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
   check-ir           ``damage.py ir-top``, or the whole sign-off      top drop 0.755% over 0.72% (run
                      reports of release 1.1                           ``power-30``)
   check-bist         ``damage.py bist-din`` on a partition netlist,   mbist_fail high, BIST_FAIL reads 0x924
                      given as BIST_CHANNEL_NETLIST
   check-scan         ``damage.py spare-reset`` on a partition         20 spare flops and 4 chains wrong, the
                      netlist, given as SCAN_CHANNEL_NETLIST           tied one with 0 ones (run scan-1)
   check-scan         ``damage.py spare-unchain`` on a partition       1 eq_channel scan flop on no chain
                      netlist, given as SCAN_CHANNEL_NETLIST           (run scan-1)
   check-floorplan    ``damage.py channel-shift`` on a top DEF,        channel u_chan2 to u_chan3 of 59.84 um
                      given as FLOORPLAN_TOP_DEF
   check-floorplan    the final DEFs of release 1.2, whose spare       spare flops with RESET_B, SCE and SCD on
                      flops are in no chain                            ties and Q open (run scan-1)
   check-floorplan    the final DEFs of release 1.1, which hold no     0 spare groups at each level, against
                      spares, given as FLOORPLAN_CHANNEL_DEF and       24 to 32 and 16
                      FLOORPLAN_TOP_DEF
   check-offgrid      the top's GDS with nothing set apart             11,264 vertices off the 5 nm grid, all in
                      (OFFGRID_MACROS empty)                           the kit's SRAM layouts
   check-antenna-     a top GDS of release 1.2 before the partition's  80 markers on 18 gates over 180, worst
   urial_eq           routed nets got bridges                          199.8
   check-capture      ``damage.py order-swap`` on the chain order,     16 mismatches on chain 16
                      given as CAPTURE_ORDER
   check-capture      ``damage.py scan-select`` on a partition         107,438 mismatches
                      netlist, given as CAPTURE_CHANNEL_NETLIST
   check-handoff-sdc  the top's func slow file with the fast corner's  348 faults, such as a hold slack of
                      ``core_clk`` register, given as                  0.547 ns against 0.566 ns on
                      HANDOFF_SDC_FILES                                ``m_axis_tdata[0]``
   check-bist-entry   the final netlists and SPEF of release 2.0       no path from the entry condition into any
                                                                       port flop (run bistentry-2)
   check-bist-entry   ENTRY_RESET_BOUND=5 on the 3.0 layout            core_rst_n reaches ``m_axis_tvalid``
                                                                       7.1 ns after the pin (run bistentry-2)
   gatesim-bist-      the final netlists and SPEF of release 2.0       ``s_axis_tready`` and ``m_axis_tvalid`` high
   entry                                                               at their budgets after E (run bistentry-2)
   gatesim-bist-      ENTRY_RESET_BOUND=5 on the 3.0 layout            ``m_axis_tvalid`` low only 6.8 ns after a
   entry                                                               fall (run bistentry-2)
   check-bist-clear   the final databases of release 3.0               81 endpoints of the register unit's core
                                                                       side settle after E+1 in no contained
                                                                       group (run bistentry-3)
   check-bist-clear   the contained list without its ``merge-data``    638 flop inputs and 286 gates fail (run
                      group, given as CLEAR_CONTAINED                  bistentry-3)
   gls                the final netlists, SPEF and testbench of        resets and bist fail at both corners (run
                      release 3.0                                      gls-1); further bad inputs in Section
                                                                       10.2.10
   ================== ================================================ ===========================================

For example, the BIST failure is repeated with the commands below.

::

   python3 scripts/damage.py bist-din NETLIST build/scripts/bad/eq_channel_bist.v
   make check-bist BIST_TOP_NETLIST=TOP_NETLIST BIST_CHANNEL_NETLIST=build/scripts/bad/eq_channel_bist.v

5 Results on the present layouts
================================

The scripts were run with ``make check-scripts`` on the final netlists,
SPEF, DEFs and GDS of both levels of release 3.0 at 6.25 ns and on their
whole sign-off runs, in the rebuild that was signed off (runs
``signoff-30`` and ``scripts-8``). Every script passed, with the results
below.

.. table:: Results (run scripts-8)

   ======================== ======== ==================================================================
   Target                   Result   Figures
   ======================== ======== ==================================================================
   check-scan               PASS     20 chains, 16,065 flops; every one of the 144 spare flops
                                     carried both values, none wrong
   check-capture            PASS     64 patterns, 983,104 bits, 704 flops masked, BIST passes after
                                     the exit
   check-xprop              PASS     no control output unknown after reset
   check-flat-timing        PASS     setup +0.287 ns (slow), hold +0.027 ns (fast); partition means
                                     within 0.043 ns (slow) and 0.035 ns (fast) of the top's
   check-bist-entry         PASS     entry setup +1.322 ns; ports 1.136 and 1.487 ns after E against
                                     3.135 and 2.435 ns; core reset to the ports 7.267 ns of 10 ns
   gatesim-bist-entry       PASS     bist and resets equal to the RTL at the budgets; ports low
                                     6.855 ns after a core reset at most
   check-power              PASS     idle 8.3%, one channel 28.3% of 162.663 mW
   check-ir                 PASS     partition 0.054%, top 0.684% of 0.72%, combined 0.737% of 1.6%
   check-bist               PASS     all 14 SRAMs pass March SS on the netlists
   check-floorplan          PASS     partition 55.95% with 32 spare groups, channels 39.84 um
   check-lead-eq_channel    PASS     0.596 to 0.682 ns
   check-lead-urial_eq      PASS     0.476 to 0.636 ns
   check-offgrid            PASS     no vertex off the grid outside the kit's SRAMs
   check-antenna-urial_eq   PASS     worst ratio 140.6, none over 180
   check-antenna-eq_channel PASS     worst ratio 139.3 on the partition's GDS alone
   ======================== ======== ==================================================================

Release 2.0 passed the same scripts but the two BIST entry checks on its
own layouts at 7.142 ns (run ``scripts-7``).

6 Testbench checks
==================

Two benches simulate the top. The testbench ``tb/urial_eq_tb.sv`` is the
sign-off command's bench at both levels, with twelve runs named by their
``+test`` plusarg, of which ``+test=range`` came with release 2.0 (Section
6.6). It drives and observes only the ports of ``urial_eq``, as the sign-off
requires of a bench, so every run also passes on the netlists.
The fault bench ``tests/urial_eq_fault_tb.sv`` is an extra bench of the top
(``[[extra_bench]]`` in ``signoff/urial_eq.toml``). It instantiates the
testbench whole and adds checks that reach inside the design. Its runs count
for coverage and mutants, but not at a release (``--release``), where only the
testbench binds. Its ten runs are listed below.

.. table:: Runs of the fault bench

   ============================================================== =========================================
   Plusargs                                                       Purpose
   ============================================================== =========================================
   ``+test=bist +fault_memory=3 +bist_fail=0008``                 segment buffer of channel 1 (32 bits)
                                                                  stuck at 0
   ``+test=bist +fault_memory=7 +fault_level=1 +bist_fail=0080``  correction memory of channel 2 (64 bits)
                                                                  stuck at 1
   ``+test=bist +fault_memory=11 +bist_fail=0800``                FIR memory of channel 3 (48 bits)
                                                                  stuck at 0
   ``+test=bist +fault_memory=13 +fault_level=1 +bist_fail=2000`` output buffer of odd beats (64 bits)
                                                                  stuck at 1
   ``+test=idle``, ``+test=one_channel``, ``+test=latency``,       clock stop, with the testbench's own
   ``+test=registers``, ``+test=resets``, ``+test=backpressure``   checks
   ============================================================== =========================================

A third bench, ``tests/retime_tb.sv``, holds the targeted tests of the
release 3.0 retiming and runs on the release 2.0 RTL and on the tree
(Section 9.4). It reads internal states of the design, so it is not an
extra bench of the sign-off command.

The mutant check simulates a flattened copy of the design in which only the
SRAM and clock gate instances keep their names. The fault bench therefore
binds its probes to the three SRAM cell types and to the clock gate cell, and
each probe finds its memory or channel from its own instance path. It checks
that 14 SRAM probes and 4 clock gate probes took part. The clock stop check
acts on every run of the fault bench, the fault runs included.

The checks below close functions that no run reached and mutants that the
last mutant run left alive.

.. table:: Added testbench checks

   ==================== ============= ==================================================================
   Check                Bench and run Stimulus and limit
   ==================== ============= ==================================================================
   access time          all           every APB transfer ends within its bound of datasheet Section 7.1
   DROPS saturation     registers     65,540 segments dropped on channel 1, after which DROPS1 reads
                                      0xFFFF and then 0
   input register reset resets        a core reset in test mode with a beat in channel 1's input
                                      register, at four neighbouring cycles of its stream, leaves no
                                      channel busy, and channel 1 streams correctly once reloaded
   BIST entry and exit  resets        BIST entry while a coefficient read wakes a stopped partition,
                                      and an exit in the middle of the March run, after which
                                      ``s_axis_tready`` rises within 20 cycles, the registers hold
                                      their reset values and every channel streams once reloaded
   BIST result          bist          with ``+bist_fail=HEX`` for a design with damaged memories,
                                      mbist_fail, the STATUS fail bit and BIST_FAIL name exactly
                                      those memories
   memory fault         fault bench,  the top read data bit of one SRAM stuck during the March run,
                        four bist     and the testbench's BIST result check with that memory's bit
                        runs
   clock stop           fault bench,  no rising edge of a partition's clock later than its bound of
                        all           datasheet Section 12.1 while the partition is idle
   exact latency        latency       every timed beat of a segment fed a beat at a time takes exactly
                                      35 cycles (Section 6.5)
   latency after a wake latency       a segment at full rate into each stopped partition gives the same
                                      latencies in every channel (Section 6.5)
   worst access         registers     140 wake reads, each right behind a STATUS read, end within
                                      215.7 ns and the longest within one APB cycle of it (Section 6.1)
   access after an APB  resets        48 wake reads abandoned by an APB reset, each followed by another,
   reset                              end within 395.7 ns and the longest beyond 215.7 ns (Section 6.1)
   output range         range         88 directed cases of the output range and the ID read
                                      (Section 6.6)
   ==================== ============= ==================================================================

The reset in test mode is needed because outside test mode the functional
reset ends two cycles after the core reset, and the partition's clock runs in
between. That clock edge empties the input register before the functional
logic leaves reset, so a missing reset of the register never shows.

6.1 Access time
---------------

A core register transfer is timed from the rising ``apb_clk`` edge that
samples its setup phase. Its bound is the sum of the steps below, each at its
worst clock phase, in core cycles (TC) and APB cycles (TA). A previous
transfer's request falls with its own ``apb_pready``, at least 2 TA before the
next setup edge. After an APB reset the first transfer can instead wait for an
access that the reset abandoned, which the core still finishes, or for the
three APB cycles that follow the release of the APB reset synchronizer.

.. table:: Steps of a core register transfer

   ============ ================================================ ============ ===============
   Step         Content                                          Bound        After APB reset
   ============ ================================================ ============ ===============
   release      previous or abandoned access released by the     3 TC + 1 TA  17 TC + 5 TA
                core, and its flags back on the APB side
   request      request through its synchronizer and taken       3 TC         3 TC
   access       coefficient read that wakes a stopped            13 TC        13 TC
                partition (5 wake, 4 read, 4 release)
   acknowledge  acknowledge through its synchronizer and         3 TA         3 TA
                ``apb_pready`` raised
   total                                                         19 TC + 4 TA 33 TC + 8 TA
   ============ ================================================ ============ ===============

At 6.25 ns and 20 ns the bounds are 198.75 ns and 366.25 ns (215.7 ns and
395.7 ns at the 7.142 ns of release 2.0). Every transfer of every run is
held to them. Until release 2.0 no run built the longest case, and the
longest transfer took 160.0 ns at 7.142 ns. The bound of an ordinary
transfer can be changed with ``+access_core_cycles=N`` to show the check
failing.

The registers run builds the longest ordinary case 140 times. Each time a
coefficient read of FIR word 200 + c wakes the stopped partition c, issued
on the APB edge after a STATUS read completes, so that it also waits for
that read's release. Ahead of each pair the testbench stretches one low
phase of the core clock by a sixteenth of its period, and between zero and
six idle APB cycles follow, which together step the phase between the
clocks. At 6.25 ns against 20 ns the clocks would otherwise meet at only
five phases. Every read must return the word written before the sweep.
``apb_pready`` can rise only on an APB edge, so the longest transfer can at
best end on the last APB edge within the bound. It must come within one APB
cycle of that edge, and the run fails otherwise. At 6.25 ns every one of the
140 reads took 160.0 ns (``FIGURE access_worst_ns``), against a last edge
of 180 ns inside 198.75 ns (run ``bench-30``). The core's part of a wake
read spans less than one core period of phase and does not reach the next
APB edge at this period. At 7.142 ns the reads took 180.0 or 200.0 ns, and
the longest was the last APB edge inside 215.7 ns (run ``bench-20``).

The check of the reach is looser than that of release 2.0, which asked for
one APB cycle from the bound itself. At 7.142 ns it now accepts a longest
read of 180 ns where 195.7 ns was asked, and at 6.25 ns the bound is
38.75 ns above the longest read that the sweep builds.

The resets run builds the case after an APB reset 48 times on a disabled
channel 0. A wake read of correction word 0 is abandoned by an APB reset
asserted between 0.5 ns and 19.25 ns after ``apb_penable`` rises, and the
reset is released one to three APB cycles later. The first access once the
APB domain has left reset is another wake read of the same word, which the
reset leaves in COEF_ADDR, so no other transfer stands between them. The
longest took 220.0 ns at 6.25 ns (``FIGURE access_reset_worst_ns``, run
``bench-30``) and 260.0 ns at 7.142 ns, and the run fails if none outlasts
the ordinary bound, since such a sweep has not made the first access wait
for the abandoned one. In a scratch run of 400 such pairs at 7.142 ns with
finer steps no first access took longer than 260 ns, so the bound of
395.7 ns held with 135.7 ns in hand, and at 6.25 ns the bound of 366.25 ns
holds with 146.25 ns. The sweep is not required to approach it.

6.2 Failing BIST
----------------

No input of the block makes a fault-free memory fail. The bist run of the
testbench therefore takes the expected result as ``+bist_fail=HEX``, in
BIST_FAIL bits (datasheet Section 9). It then requires ``mbist_fail`` high and
STATUS and BIST_FAIL to name exactly those memories, both before and after
leaving BIST. Without the plusarg every memory must pass.

The fault bench provides the failing memory. ``+fault_memory=N`` names it by
its BIST_FAIL bit, and ``+fault_level`` gives the stuck value (0 by default).
Its probe forces the top bit of the SRAM's read data (``A_DOUT``) while the
memory's BIST enable pin is high and releases it as that pin falls, so
functional reads before and after BIST are not disturbed. A run that names a
memory which is never forced fails. The four runs passed in the sign-off run
of Section 7, on the RTL and on the flattened copy of the mutant check.

.. table:: Memories failed on purpose (fault bench)

   ============================== ===== ========== ========== ==========
   Memory                         Width Forced bit +bist_fail Result
   ============================== ===== ========== ========== ==========
   segment buffer of channel 1    32    31 low     0008       BENCH PASS
   correction memory of channel 2 64    63 high    0080       BENCH PASS
   FIR memory of channel 3        48    47 low     0800       BENCH PASS
   output buffer of odd beats     64    63 high    2000       BENCH PASS
   ============================== ===== ========== ========== ==========

The damaged partition netlist of Section 4 (``damage.py bist-din`` on the
synthesized partition) passed the bist run with ``+bist_fail=924`` in the
simulator, and failed without it.

6.3 Clock stop of an idle partition
-----------------------------------

Datasheet Section 12.1 bounds the last rising edge of an idle partition's
clock at the ports. The fault bench arms a partition when the ports show
that it has nothing left to do, and any rising edge of the gate's output
(``GCLK``) past the bound then fails the run. A partition is armed in two
cases.

* A beat of its channel is transferred on ``m_axis``, after which the
  testbench's model owes no further beat, no segment is open and the last
  accepted beat of the channel produced output. The bound is 3 core cycles
  after the transferring edge, and ``+clock_stop_cycles=N`` changes it.
* A COEF_CMD write to it completes without PSLVERR. The bound is the rising
  ``apb_clk`` edge that completes the transfer.

Any beat of the channel accepted on ``s_axis``, the setup phase of a
COEF_CMD write to it, a core reset and BIST disarm it. An empty or dropped
segment leaves no output beat to time from, so the partition stays disarmed
until its next armed event. Every partition must be checked while armed for
at least one cycle in each run. In the scratch runs the last edge came
exactly 3 core cycles after the last output beat, and the check fails with a
bound of 2 (Section 6.4).

6.4 Failure demonstrations
--------------------------

Each new check was seen to fail on a bad input, in scratch builds of the
benches on the RTL or on the copies of RTL files named below. They are listed
in the following table.

.. table:: Bad inputs of the testbench checks

   ======================= ================================================ ==============================================
   Check                   Bad input                                        Failure
   ======================= ================================================ ==============================================
   access time             ``+access_core_cycles=10`` (bound 151.4 ns) on   access to 04c ended after 160.0 ns, bound
                           the registers run                                151.4 ns
   DROPS saturation        ``eq_apb_regs.v`` with the counter's limit       read of 024: expected 0000ffff, got 00000004
                           removed
   input register reset    ``eq_unpacker.v`` with no reset of               channels 1111 still busy (STATUS 00000002)
                           ``input_full``
   BIST result             forced segment buffer of channel 1 with          read of 030: expected 00000010, got 00000008
                           ``+bist_fail=0010``
   BIST result             forced output buffer without ``+bist_fail``      mbist_fail 1, expected 0
   BIST fail flag          ``eq_sram.v`` with the fail flag stuck at 0,     mbist_fail 0, expected 1
                           forced segment buffer of channel 1
   BIST flags kept         mutant 95 of Section 7 in ``eq_mbist.v``,        read of 030 after the exit: expected
                           forced segment buffer of channel 1               00000008, got 00000000
   memory fault            fault bench, ``+fault_memory=7`` with            read of 030: expected 00000008, got 00000080
                           ``+bist_fail=0008``
   memory fault            fault bench, ``+fault_memory=20``, a memory      memory 20 was never forced, BENCH FAIL as the
                           that does not exist                              last line
   probe count             fault bench with the bind of the 64-bit SRAMs    8 SRAM probes and 4 clock gate probes,
                           removed                                          expected 14 and 4
   clock stop              fault bench, ``+clock_stop_cycles=2`` on the     u_chan1 clock rose 1 core cycles after it had
                           one_channel run                                  to stop
   clock stop              mutant 11 of Section 7 (clock enable of          u_chan0 clock rose 1 core cycles after it had
                           ``u_chan0`` stuck at 1), latency run             to stop, 521 ns into the run, after the
                                                                            coefficient writes of the set-up
   ======================= ================================================ ==============================================

The fault bench's bad inputs were run in a scratch build of it, made as the
sign-off command builds it, and mutant 11 in the sign-off run of Section 7.
The checks of release 2.0 were seen to fail on the inputs below, in scratch
builds of the testbench made as the sign-off command builds it.

.. table:: Bad inputs of the release 2.0 checks

   ======================= ================================================ ==============================================
   Check                   Bad input                                        Failure
   ======================= ================================================ ==============================================
   output range            copies of ``eq_round.v`` and ``eq_apb_regs.v``   17 of 89 range cases failed, the -32768, tie,
                           with the rounding and ID of release 1.2          -32769 and widest negative cases of each
                                                                            channel (got 8000) and the ID (45510100)
   exact latency           copy of ``eq_round.v`` with one more register    channel 0 timed beat 0 took 36 cycles, not 35,
                           ahead of the rounding                            on all 16 beats
   latency after a wake    mutant 104 of Section 7 (wake counter of         woken channel 3 took 51 55 61 cycles,
                           channel 3 restarted at 2)                        channel 0 53 55 61
   worst access            ``+access_core_cycles=15`` (bound 187.1 ns)      access to 04c ended after 200.0 ns, bound
                                                                            187.1 ns
   worst access            ``+access_core_cycles=22`` (bound 237.1 ns)      longest wake read took 200.0 ns, more than an
                                                                            APB cycle short of the bound
   reach at 6.25 ns        ``+access_core_cycles=23`` (bound 223.75 ns,     longest wake read took 160.0 ns, more than an
                           last APB edge 220 ns), run ``bench-30``          APB cycle short of 220.0 ns
   access after an APB     ``+access_core_cycles=26`` on the resets run     longest first access after an APB reset took
   reset                   (ordinary bound 265.7 ns)                        260.0 ns, within the ordinary bound
   ======================= ================================================ ==============================================

6.5 Latency
-----------

The latency run feeds each channel one segment of six beats, each beat once
the output of the last one has left and 40 cycles have passed. Each of the
four payload beats of a segment is timed from the edge that accepts it to
the edge that transfers the output beat holding its last sample, and every
one of the 16 must take exactly 35 cycles (datasheet Section 6).

Each partition is then stopped in turn and woken by a segment of five beats
at full rate. Its samples queue behind the wake and behind the samples of
the beats ahead, so the three timed beats take 53, 55 and 61 cycles. The
datasheet states no figure for this case, so the run requires the same
three latencies in every channel, because the display processor aligns the
channels by them. A change in one partition's wake or tap load that lets
its samples start early then shows as a channel out of step.

6.6 Output range
----------------

The range run streams one segment of three beats of a constant sample into
every channel for each of 22 cases, with a FIR set of its own and one of
four correction levels. Past the warm-up each payload sample equals the
case's rounded value clipped to -32767..+32767, and the two output beats of
each channel are compared with that value, not with the bench's model. The
model's own rounded value must also equal the case's. A line is printed for
each case, such as ``RANGE-CASE ch2 neg32768 PASS got=8001 exp=8001``, and
the run fails if any of the 89 fails. The cases are listed below.

.. table:: Cases of the range run

   ==================== ======================== ===========
   Case                 Rounded value            Output
   ==================== ======================== ===========
   neg32768             -32768                   0x8001
   negtie               -32767.5, to even        0x8001
   neg32769             -32769                   0x8001
   negwidest            -720,874                 0x8001
   neg32767             -32767                   0x8001
   pos32767             32767                    0x7FFF
   pos32768             32768                    0x7FFF
   poswidest            720,896                  0x7FFF
   neg32766 to neg16384 -32768 + 2^k, k 1 to 14  unclipped
   id                   ID read                  0x4551_0200
   ==================== ======================== ===========

The widest values follow from the widths of the datasheet. A gain of 16383
and skew taps of 511 take x = 127 with an offset of 511 to an unclipped
z of 65,080, which saturates to 32767, and x = -128 with an offset of -512
to -32768. Eleven taps of -2048 on those give the widest overflows of the
datapath. Each -32768 + 2^k differs from a rounded -32768 in one of bits 14
to 1 alone, so a clip that decodes one bit too few fails one of them. The
cases -32767, +32767 and above the range guard against a clip that is too
wide.

7 Mutants and coverage
======================

The figures of the release 2.0 testbench come from run ``bench-20``, in
which the sign-off command ran with ``--only
lock,design,bench,coverage,mutants -j 4`` at both levels (``--out
build/so_top_final`` and ``build/so_chan_final``). Every check passed at
both levels. They are listed below beside those of the release 1.2
testbench, which were taken at the top only. The testbench of release 3.0
gave the same figures at 6.25 ns on the 2.0 RTL (run ``bench-30``), and
Section 7.1 gives its figures on the retimed RTL.

.. table:: Sign-off figures of the benches

   ============================ ============ ============ ============ ============ ============
   Figure                       Top, 1.2     Top, 1.2     Top, 2.0     Top, 2.0     Partition,
                                testbench    with the     testbench    with the     2.0
                                alone        fault bench  alone        fault bench  testbench
   ============================ ============ ============ ============ ============ ============
   line coverage                99.57%       99.79%       99.6%        99.79%       99.50%
   branch coverage              99.54%       99.77%       99.5%        99.77%       99.39%
   mutants caught, all modules  28 of 30     29 of 30     28 of 30     29 of 30     29 of 30
   mutants caught, control      17 of 20     18 of 20     19 of 20     20 of 20     17 of 20
   ============================ ============ ============ ============ ============ ============

At a release the fault bench does not count, so the release figures are
those of the testbench alone. The sign-off command gives the top's figures
of the testbench alone to a tenth of a percent. The partition has no extra
bench. The limits are 90% of lines and of branches, 85% of all mutants and
70% of those in control logic.

The testbench's twelve runs took 2.5 s together on the RTL in the top's
bench check and 3.0 s in the partition's (figure ``rtl_simulation_s``), well
within the limit of 40 s.
The only branch left uncovered at the top is the default state of the BIST
controller, which no input reaches. At the partition it is the fail flag of
the BIST compare, which no input of a fault-free memory sets. No netlist
run was made with the release 2.0 testbench.

At the top, the latency run kills mutants 104 and 106 through the channel
comparison of Section 6.5. With either of them channel 3 ran two cycles
early behind a wake (51 55 61 and 51 53 59 cycles against 53 55 61). With
the fault bench, mutant 11 is caught by the clock stop check in the latency
run and mutant 95 by the bist run that fails the FIR memory of channel 3.
Both survive the testbench alone. One mutant survives at the top.

.. table:: Surviving mutant of the top

   ====== =========================================== ===============================================
   Mutant Change                                      Reason it remains
   ====== =========================================== ===============================================
   6      ``bist_mode`` inverted in the cycle that     after a finished run ``bist_mode`` rises for
          the BIST controller starts to leave BIST     the first two cycles of the exit, and after an
                                                       exit in the middle of the March run it falls
                                                       one cycle early. The functional logic is held
                                                       in reset through the exit and no BIST
                                                       operation is issued, so no output can change.
                                                       Only the SRAMs' BIST enable pins differ, which
                                                       no port shows
   ====== =========================================== ===============================================

The partition's draw leaves four survivors, listed below. None of them was
drawn at the top. The reasons are read from the change, and the rate of
mutant 94 was taken from its run in the mutant check.

.. table:: Surviving mutants of the partition

   ====== =========================================== ===============================================
   Mutant Change                                      Reason it remains
   ====== =========================================== ===============================================
   27     fail flag of the correction memory's BIST    no input makes a fault-free memory fail, and
          compare never set                            the fault bench, which forces a memory fault,
                                                       is an extra bench of the top only
   94     staging register of the unpacker never       a staging load waits one more cycle behind a
          reloaded in the cycle it empties             full input register. Only whole segments slow
                                                       down (284.2 MS/s instead of 417 in the
                                                       whole_segments run), and the datasheet states
                                                       that rate only as about 3 samples a cycle
   103    correction memory's access port ignores a    a coefficient read is issued a second time in
          read already issued                          the next cycle to the same word, so the data
                                                       taken is the same
   107    FIR memory read enabled on a coefficient     the write completes and the read data of that
          write                                        cycle is loaded by no register that an output
                                                       uses
   ====== =========================================== ===============================================

7.1 Retimed RTL of release 3.0
------------------------------

The checks were run again on the retimed RTL, the tree after the five RTL
commits that follow 1822ed1, with the same options at both levels (run
``bench-31``). Every check passed, and each figure is at least that of
release 2.0, as listed below.

.. table:: Sign-off figures of the retimed RTL (run bench-31)

   ============================ ============ ============ ============
   Figure                       Top,         Top, with    Partition
                                testbench    the fault
                                alone        bench
   ============================ ============ ============ ============
   line coverage                99.6%        99.79%       99.50%
   branch coverage              99.6%        99.78%       99.39%
   mutants caught, all modules  28 of 30     29 of 30     29 of 30
   mutants caught, control      19 of 20     20 of 20     17 of 20
   ============================ ============ ============ ============

Four mutants of the top's draw lie in code that the retiming changed, in
the merge and the scheduler, and the testbench catches all four. The
survivors are those of release 2.0, mutant 6 at the top and mutants 27,
94, 103 and 107 in the partition, whose RTL did not change, so the tables
above still hold and no new test was needed. The fault bench passed all
ten of its runs on the retimed RTL. The whole sign-off runs of the 3.0
layouts gave the same figures and the same survivors at both levels (run
``signoff-30``).

3.8 SRAM clock lead
-------------------

Each SRAM clock pin must lead every flop that faces it (the flops that
capture its read data and those that drive its pins) by 0.44 to 0.76 ns at
the slow corner, the specification's window of 0.4 to 0.8 ns with a tenth
of it kept in hand. Both checks
read the final database with the slow-corner parasitics, print the least,
mean and greatest lead of each macro and fail on any flop outside the
window. Each then hangs every macro's clock on the leaf net of one of its
own capture flops in a scratch copy and must fail on every macro, so a
check that cannot tell a lead from none fails too. The layout documents of
the two levels describe the branches that make the lead.

3.9 Antennas across the partition edge
--------------------------------------

The sign-off command reads each partition as a block and does not see the
antenna ratio of a top-level net at the gates inside a partition, and the
PDK's antenna deck counts a driver that only a higher metal joins. The
target ``check-antenna-urial_eq`` therefore writes a stricter copy of the
PDK's deck at run time under ``build/`` and runs it on the top's GDS, in
which the partitions stand as their own GDS. A metal marker above a ratio
of 180, a tenth below the rule's 200, fails, and so does any other marker.
The deck runs for about a quarter of an hour. The layout document of the top
gives its rule, its worst gates and the run that measured them.

3.9.1 Drawing grid
------------------

The PDK's extra rules hold every shape on a 5 nm grid, and the kit's SRAM
layouts hold Metal1 pin shapes off it (512, 768 and 1,024 vertices in the
256x32, 256x48 and 256x64 macros). The sign-off command takes the kit's
SRAMs as black boxes, and a partition too once its own run passed on the
same GDS. With only a partition run of the main rules at hand, a top run
with the extra rules checked inside the partitions and failed on those
SRAM shapes (run ``closure-3``). ``scripts/check_offgrid.py`` reads the
merged top GDS whatever the sign-off runs took as black boxes. KLayout
takes every layer through the whole hierarchy with the cells of the kit's
SRAMs set apart and fails on any vertex off the grid. It also prints the
count inside each SRAM's own layout. It runs in about a minute.

3.10 Scan capture
-----------------

The chains of both final netlists are traced as for the shift check, and
the script writes the chain order (each chain's scan input, scan output,
clock and flops in shift order) and the flops whose capture depends on SRAM
read data. That list is found by tracing forward from every SRAM output
through the combinational cells and clock gates of both levels, with
``test_mode`` at 1, ``scan_en`` at 0, both resets at 1 and ``mbist_en`` at 0,
to the D, clock and reset pins of scan flops. On the present netlists it
holds the 704 read-word register bits.

``tests/scan_capture_tb.sv`` then runs twice on the netlists. The first run
draws 32 random states a clock (``CAPTURE_PATTERNS``, seed
``CAPTURE_SEED``) with random values on the functional inputs, sets each
state directly by forcing every scan flop's multiplexer output through one
clock pulse with ``scan_en`` high, then gives the pattern's capture pulse by
the protocol and reads every flop. The second run, built without the force
statements because they slow the whole simulation about twentyfold, enters
test mode by the protocol, loads the same states through all 20 chains,
captures on the same clock, unloads while the next pattern loads and maps
each unloaded bit to its flop through the chain order file. Every unmasked
flop must match, and an unknown value on either side is a mismatch. The run
ends by leaving test mode with both resets low, requires ``mbist_done`` low
after the reset release, and runs a BIST that must end with ``mbist_fail``
low. An order file given as ``CAPTURE_ORDER`` takes the traced one's place.

Two limits follow from the method. A swap of two flops that hold their
value in every pattern and feed nothing that is compared would pass. On
``apb_clk`` the APB registers mostly hold their values, so about seven flops
change in each capture.

3.11 Hand-off constraints
-------------------------

``make handoff-sdc`` reads each level's committed constraints on its final
database in one router session a mode and corner, takes the reference
register that each port budget was resolved to, and replays the file with
its case values, loops and exceptions resolved into a plain SDC a level,
mode and corner. ``make check-handoff-sdc`` times both levels in the four
modes at the slow, typical and fast corners, once with the committed file
and the procedure file and once with the plain file, and compares the worst
setup and hold slack of every port, by port group, and of the whole design.
A difference of 0.5 ps or more, a port missing from either side, a session
that fails, an unparsed line or a message that only the plain file gives
fails the check. ``HANDOFF_SDC_FILES`` names another folder of plain files
to time.

8 Release 2.0 fold and metal ECO checks
=======================================

Release 2.0 carries the function of release 1.3 in its RTL. The fold was
proved once, from a clone with history, and is kept as run ``fold-1``
rather than as a check of the tree, since a clone of 2.0 holds no 1.3
sources. The release 1.3 RTL (the tree of commit 7293eca with its RTL
patches applied exactly) with its ID constant set to 0x4551_0200 was
proved equal to the 2.0 RTL with every compare point proved: 3,317 at the
top and 749 in the partition, and 45,827 and 8,246 between the bit-level
forms of the two trees. With the ID left at 0x4551_0101, and with the
release 1.2 RTL unpatched, the proof fails as it must. The tool's commands
are listed in ``tools/fold_proof.rst``.

The 1.3 directed cases of the output range are runs of the main testbench
(Section 6.6), and the release 1.3 checks of its ECO databases were run at
its own commit (runs ``eco-1`` and ``scripts-6``). The checks that a later
metal-only ECO of 2.0 needs stay in the tree, with the method in the
integration notes, Section 11.

8.1 Changed masks
-----------------

``scripts/check_masks.py`` runs in KLayout's batch mode and reads both GDS
of a level with the PDK's layer properties file for the layer names. It
matches cells by name and instances by cell, placement and array, and from
them finds the windows outside which both layouts are equal: the shapes and
texts of a cell that differ, the instances in one layout only, and the
windows of matched instances placed. Inside the windows every layer is
compared flat by exclusive OR, and every text by string and place. The
check fails if a layer other than the drawing, pin, label and text layers
of Metal1 to Metal4 and Via1 to Via3 differs, if a GDS cannot be read, if
the top cells differ, or if no layer differs at all. It runs as ``make
check-masks MASKS_BEFORE=GDS MASKS_AFTER=GDS`` and writes its table under
``build/eco/masks/``. On the release 1.3 layouts it took 19 s on the
partition and 44 s on the top.

The windowed comparison gave the same polygon counts and areas as an
exclusive OR of the whole hierarchy, which was run on every layer of the
partition and on the changed layers and Metal5 of the top, where it took
142 s. The check was seen to fail on the inputs below.

.. table:: Bad inputs of check-masks

   ========================================================= =================================================
   Input                                                     Failure
   ========================================================= =================================================
   the partition's ECO GDS with one 1 x 1 um Metal5 box      67/0 Metal5.drawing differs (1 polygon,
   added to its top cell                                     0.732 um2), held
   a missing file, and a text file named as GDS              the GDS cannot be read
   the partition's 1.2 GDS given as both files               the two layouts are equal on every layer
   the top's ECO GDS given as the partition's                top cells differ
   ========================================================= =================================================

9 Release 3.0 checks
====================

Five scripts and a bench serve the 160 MHz grade. The two of Section 9.5
are part of ``make check-scripts``, which judges final layouts, and the
others are not. Each was seen to fail on the bad inputs that its run
record lists.

9.1 Port comparison
-------------------

``make compare-ports`` reads the RTL files of ``designs/urial_eq.json``
from commit 1822ed1 with git, sets the ID constant of the copy of
``eq_apb_regs.v`` to 0x4551_0300, and simulates every testbench run on
that copy and on the tree's RTL with the same arguments. A monitor bound
to ``urial_eq`` (``tests/port_trace.sv``) writes all 31 ports, 286 bits,
just before each rising edge of ``core_clk`` and ``apb_clk``. A run passes
only if both simulations end with a passing testbench within the time-out,
both traces hold edges, and every edge is in both traces with equal
values. The target fails if git cannot read the commit, if the ID text is
not found exactly once, or if a run listed in the design file was not
simulated. It runs in continuous integration, so a clone without the
commit fails it.

On the RTL of the first part all 12 runs agreed on 252,955 core and 79,050
APB edges in 22 to 36 s (run ``compare-1``). A copy whose
``m_axis_tdata`` was one cycle late failed 11 runs, the idle run having no
output beat, and a missing commit, an ID left at 0x4551_0200, an ID text
that is not there and a time-out of 1 s each failed. Unknown values are
compared as text, so an unknown equals an unknown, and only ports at
rising edges are compared. In run ``retime-1`` the comparison also failed
on four wrong copies of the trial's changes (a late grant, a prefetch tail
that steps on every push, a late ready and a read response from the wrong
source).

The port comparison is the simulation half of the equivalence of the
retimed RTL (specification, Section 15.7). The other half, a proof unit
by unit against release 2.0, was run once from a clone with history, as
for the fold of release 2.0, and is kept as run ``equiv-30``. The four
units whose next-state functions did not change were proved register by
register, and the scheduler and the merge from reset, with every compare
point compared and proved. ``eq_apb_regs``
failed the proof with matched registers at ``resp_data`` alone, as it
must, and no proof from reset of it or of the top ended within the
budget, so both rest on this comparison and on the targeted tests of
Section 9.4. A control of each class with one real difference ended not
equal, and the proof script failed on a 2.0 copy with the wrong ID. The
equivalence tool's commands are listed in ``tools/equiv_proof.rst``.

9.2 Timing study
----------------

``make speed-study SPEED_BUILD=FOLDER`` times the final databases of a
build folder with the tree's constraints, each level and the flat block in
func, mbist, shift and capture at the slow and fast corners, one router
session a level, mode and corner. It groups the failing setup endpoints
by unit and register group and prints each group's worst path with its
cells and skew. It reports the SRAM paths with their leads, the port
groups and ready signals, the paths into the root gates' enable
registers, recovery and removal by clear source, and fast-corner hold. It
fails on a missing netlist, parasitics file or view, on an unparsed record
or path report, and on a session that fails. In run ``speed-1`` it timed
the 2.0 layouts at 6.25 ns in 55 s, and reproduced their sign-off slack
at 7.142 ns within 2 ps. It failed on a missing partition SPEF, a records
file cut in half and a truncated path report.

9.3 Outline rows
----------------

``scripts/outline_rows.py`` reads the partition's cell area from a layout
report and the outline from the flow settings, and gives the least number
of added rows at which the partition fits at 55.95% with all 32 spare
groups. It exits 1 above the ceiling of 17 rows and fails on a report
without a cell area line (run ``area-1``).

9.4 Targeted retiming tests
---------------------------

``make retime-tests`` runs the four runs of ``tests/retime_tb.sv`` on the
release 2.0 RTL, read from commit 1822ed1 as for the port comparison, and
on the tree's RTL (``RETIME_TREE_RTL``). A run passes only if it ends with
BENCH PASS on both sides and both print the same RESULT lines (read data,
states, access times and port values). The target runs in continuous
integration. The bench places its cases by the register unit's
``core_state``, ``cfg_req``, ``cfg_ack`` and held channel and by
``func_hold``, and it checks at every core cycle that ``cfg_req`` is
non-zero exactly in CORE_CFG, equals the held channel's bit there, and
that the held channel does not move, which change 4 of the retiming
relies on (design review R30). Its runs are listed below.

.. table:: Runs of the retiming bench

   ==================== ==================================================================
   Run                  Stimulus and limit
   ==================== ==================================================================
   cfg_reset            coefficient writes and reads of both memories of channels 0 to 2
                        while channel 3 streams, then an APB reset at every cycle of
                        CORE_CFG, for reads and writes; the abandoned access is done once,
                        the APB registers read 0, the next read returns the word within
                        366.25 ns, the core registers and every word written are unchanged
                        and every output sample of channel 3 is correct
   cfg_abort            BIST entry at each step from CORE_WAKE to after the answer; an
                        access aborted in CORE_WAKE or CORE_CFG ends with PSLVERR and leaves
                        COEF_RLO and COEF_RHI unchanged, a later one completes with its word
   bist_entry           ten BIST entries with both streams active; ``s_axis_tready``,
                        ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdest`` read 0 from
                        the edge at which ``func_hold`` rises, the third after ``mbist_en``,
                        while held, and each is seen to fall at least once
   bist_entry_test_mode four entries with ``test_mode`` high and both streams stalled; the
                        four ports keep their values while held
   ==================== ==================================================================

In run ``bench-31`` all four runs passed on both RTLs with equal results
in 9 s. They failed on copies of ``eq_apb_regs.v`` that capture the
response on any ``cfg_ack`` or reset the held channel with the APB reset,
and on copies of ``urial_eq.v`` without the test-mode mask of
``func_entry`` or without ``func_hold`` in the functional reset's clear.
The tests are in zero delay, where the synchronous fall at BIST entry
equals release 2.0's asynchronous one, so the timing of that fall is left
to the layouts.

9.5 BIST entry and reset assertion
----------------------------------

At BIST entry (edge E, at which ``u_mbist.func_hold`` rises) the stream
handshakes must be low at their port budgets after E, 3.135 ns for
``s_axis_tready`` and 2.435 ns for ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tdest`` (design review R28). After a fall of ``core_rst_n`` they
must be low within 10 ns at the slow corner (interface datasheet,
Section 2.1). ``ENTRY_RESET_BOUND`` sets that bound for both targets.

``make check-bist-entry`` times the final netlists flat at both corners in
mode func. Every path from the condition that sets ``func_hold`` into each
port flop must meet setup, each flop's path to its port must meet the
budget that the output delays encode, and the path from ``core_rst_n``
through each port flop's clear to its port must arrive within the bound. A
missing register or path fails.

``make gatesim-bist-entry`` writes an SDF of the flat design at the slow
corner and simulates the testbench's ``bist`` and ``resets`` runs on the
netlists with those delays and on the RTL, with the clock pins moved so
that the registers see the bench's edges. ``tests/budget_trace.sv`` samples
the handshakes at their budgets after every rising edge and records when
each reaches its reset value after every ``core_rst_n`` fall. A run passes
only if all of the following hold.

* Both simulations finish, and both traces hold cycles. The RTL run passes
  the bench. The netlist run may fail the bench's own check of the
  handshakes only within the reset bound after a fall. The testbench of
  release 3.0 sampled them 1.56 ns after the fall, which cannot hold with
  delays. The testbench of release 3.1 judges them from 10 ns after the
  fall, the datasheet's bound, and so passes on the netlists (run
  ``bench-32``).
* After every fall, power-on included, each handshake reaches its reset
  value within the bound and keeps it until the release.
* The budget samples equal the RTL's cycle by cycle, except those between
  a fall and the handshake's reset value. The comparison stops at the cycle
  in which the bench's inputs part, since its APB accesses can cross the
  clock domains in other cycle counts with delays.
* No handshake moves after its budget sample in a cycle outside reset.
* At every BIST entry, also after the parting, the netlist's handshakes are
  low at the budget samples of E and after, until ``mbist_en`` falls.

Both targets fail on the release 2.0 layouts and with a bound of 5 ns
(runs ``bistentry-1`` and ``bistentry-2``), and both pass on the
signed-off 3.0 layouts (run ``scripts-8``).

``make gatesim-bist-entry`` is not part of ``make check-scripts`` from
release 3.1 on. With the testbench of release 3.1 a reset is released at a
swept phase, and a synchronizer that takes the release one edge later
parts the ports from the RTL before the bench's inputs part, so its
cycle-by-cycle comparison fails a correct design (run ``bench-32``, design
review R33). The delayed set of Section 10.2 runs both runs, and every
other, at both corners under the comparison rule of R33. ``make
check-bist-entry`` stays in the list.

10 Release 3.1 and 3.2 checks
=============================

Release 3.1 adds two scripts to ``make check-scripts``: the timing of the
functional clear at BIST entry (Section 10.1) and the delayed set, every
run of the testbench and the scan runs on the netlists with the layout's
delays at both corners (Section 10.2). ``make signoff`` runs them on the
ECO top with the 3.0 partition through ``make check-scripts-eco``, which
also runs the ECO's own checks (Section 10.3).

10.1 Functional clear at BIST entry
-----------------------------------

At BIST entry (edge E, at which ``u_mbist.func_hold`` rises) the functional
reset synchronizer is cleared, and its tree clears 2,316 flops of release
3.0 asynchronously. ``make check-bist-clear`` times that clear flat at both
corners with the derate of the constraints (0.95 early, 1.05 late), the
clear and preset arcs enabled, from ``func_hold`` through both stages and
clear-to-Q into every SRAM pin, clock gate enable, flop input and port. Each
endpoint must settle between the hold of E and the setup of E+1. One that
does not fails the check unless a group of ``tests/bist_clear_contained.txt``
takes it, and each group gives the reason why its consequence is contained.
A clock gate is taken only if every clock pin behind it holds contained
state. The check also finds the cleared flops by walking the reset tree
through both netlists and fails if that count differs from the timer's, or
if any endpoint of the fanout is untimed without a reason.

For the delayed simulations the check writes the setup and hold checks of
every contained endpoint that does not settle, as lines ``bist_entry
INSTANCE CHECK`` (``tests/bist_entry_contained.txt`` for release 3.0 and
``tests/bist_entry_contained_eco.txt`` for the ECO). ``CLEAR_CASES`` gives
values that hold from E to E+1 alone, each asserted in that cycle by
``tests/eco_entry_tb.sv``, and they cut setup paths into E+1 only.

On release 3.0 the check fails on 81 endpoints of the register unit's core
side, and 3,719 others fall into 14 contained groups (run
``bistentry-3``). On the ECO databases it passes, with ``entry_settle`` at
1 and neither ``CORE_CFG`` nor ``cfg_req`` set in that cycle (run
``eco-31``). It fails with the ``merge-data`` group removed from the list,
and on the ECO databases without the value of ``entry_settle``.

10.2 Delayed set
----------------

``make gls`` simulates the 12 runs of the testbench, the scan shift through
every chain and the scan capture on the final netlists of both levels at
the slow and the fast corner, 28 runs side by side, each with timing checks
on and the cell models' notifiers active. Each bench run is also simulated
on the RTL. The runs are judged by the rules of the sections below, and
``gls/summary.txt`` in the check build folder gives each run's verdict,
figures and faults, with the summary of each run beside it. The view
variables of Section 2 name the netlists and the corner SPEF files, and
``GLS_DESIGN`` and ``GLS_BENCH`` the RTL and testbench of the release
simulated. ``make check-scripts-eco`` gives it the patched
copies of release 3.2.

10.2.1 Delays
^^^^^^^^^^^^^

Each corner's SDF is written by the router as the flat timing run reads
the design: both final netlists linked, the top's SPEF and the partition's
SPEF on each of ``u_chan0`` to ``u_chan3``, and the constraints with
``test_mode`` and ``scan_en`` free, so that the test-mode parts of a run
get their delays too. The derates are removed, since they stay a margin of
static timing, and the clear and preset arcs are written with every unused
arc computed. The slow corner's run takes the maximum delays and the fast
corner's the minimum.

The SRAM model's ``A_BIST_CLK`` path to ``A_DOUT`` has a default delay of
1.0 ns, and the Liberty has DOUT arcs from ``A_CLK`` only. Both clock pins
of every macro are tied to one net, and of two paths whose inputs switch
together the simulator takes the shorter. The set therefore gives each
SRAM's ``A_BIST_CLK`` the ``A_CLK`` arcs of its DOUT bits, 704 in all, so
that read data takes the Liberty's clock-to-output delay whichever pin the
simulator follows. Each run records the time of its first read's data
(Section 10.2.9).

A run fails if the simulator did not match every cell of the SDF, reported
a parse error or left a wire unresolved, or if the SDF does not hold the
14 SRAMs of three masters with a window for every checked pin.

10.2.2 Alignment
^^^^^^^^^^^^^^^^

The registers see each clock edge at the mean clock arrival of their
domain, which the SDF writing also reports for each corner. Each clock pin
is delayed so that this reference edge falls a fixed shift after the
bench's edge, and every input and output budget counts from it. The bench
drives at the falling edge and samples the stream outputs at three
quarters of the core period. The shift s must therefore exceed
3.125 - 2.9 = 0.225 ns for a stream input to change inside its window and
10 - 9 = 1 ns for an APB input, and stay below 4.6875 - (6.25 - 2.9) =
1.3375 ns for ``s_axis_tready`` to be stable when the bench reads it. The
set uses s = 1.25 ns in function mode.

With ``test_mode`` high the bench runs both clocks at the 50 ns tester
period (``+test_mode_period_ns=50``), and the shift is 10 ns, so that
``scan_in`` and ``scan_en``, driven at the falling edge 25 ns after the
bench's edge, change inside their windows of 0.4 of the period, which
close 30 ns after it. The bench keeps its APB clock 3.1 ns behind the core
clock, and the tester runs both clocks as one. In test mode the APB pin's
delay therefore loses that lag, so that both reference edges fall
together and the ``scan_en`` window covers neither clock's edge (run
``gls-flood-1``). A mode change while edges are on their way, which could
swap two edges, fails the run.

10.2.3 Input windows
^^^^^^^^^^^^^^^^^^^^

The constraints give every input a minimum delay of 0 ns besides its
maximum. Each input is therefore unknown at the netlist from its domain's
reference edge to the end of its maximum delay, and takes the bench's value
at the end. Input hold is so tested at the fast corner and input setup at
the slow one (design review R34). The windows are listed below.

.. table:: Input windows after the reference edge

   ============================================== ============= ====================================
   Inputs                                         Window        Domain
   ============================================== ============= ====================================
   ``s_axis_tvalid``, ``s_axis_tdata``,           2.9 ns        core
   ``s_axis_tlast``, ``s_axis_tdest``,
   ``s_axis_tuser``
   ``m_axis_tready``                              3.6 ns        core
   APB inputs                                     9 ns          APB
   ``scan_in[18:0]``                              0.4 period    core
   ``scan_in[19]``                                0.4 period    APB
   ``scan_en``                                    20 ns         core, in test mode only
   ============================================== ============= ====================================

``scan_en`` is held by case analysis in function mode and has no window
there. In test mode both reference edges fall together, so its window
after the core edge stands for both clocks. A bench change outside its window is counted as late for its input
and passed to the netlist at once, and the summary lists it. Late changes
are not judged (Section 10.2.11). ``GLS_WIDEN=PORT=NS`` widens one input's
window for a bad-input run.

10.2.4 Outputs
^^^^^^^^^^^^^^

Each output must keep its value up to its hold requirement after each
reference edge and be stable from the end of its output budget, which is
the period less its output delay: 3.35 ns for ``s_axis_tready``, 2.65 ns
for the ``m_axis`` outputs, 11 ns for the APB outputs and 0.6 of the period
for ``mbist_done`` and ``mbist_fail``. The minimum output delays are 0 ns,
so an output must not change at the reference edge itself. ``scan_out`` is
checked only in test mode, at the tester period. Changes while a domain's
reset is low, and within the 10 ns reset bound after its fall, are left to
the reset checks of the testbench.

From the first release of both resets, outside test mode,
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tdest``,
``apb_pready``, ``apb_pslverr``, ``mbist_done`` and ``mbist_fail`` must
never be unknown, in any run.

10.2.5 SRAM pins
^^^^^^^^^^^^^^^^

The kit's SRAM model lets no timing check drive its behaviour, and it
checks its enables only while the enable is high at the clock edge, so a
late fall of ``A_MEN`` inside its setup window is never reported (design
review R36). No SRAM case is judged from the model's messages or results.
A checker bound to each of the 14 macros checks ``A_MEN``, ``A_WEN``,
``A_REN`` and ``A_BIST_EN`` at every rising edge of ``A_CLK``, and
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` at every rising edge of
``A_BIST_CLK``, against the setup and hold windows of the corner's SDF for
a rising and a falling change, whatever the enables are. ``A_BIST_EN`` has
no window in the Liberty and takes its macro's widest enable window. A pin
that is unknown at an edge outside test mode is a breach too. Every SRAM
pin breach is a design case, and it fails the run unless a contained list
names its SRAM for that event (Section 10.2.7). The summary gives the least
setup and hold margin of each run.

10.2.6 Comparison with the RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A monitor writes every port of the netlist at each reference edge, and of
the RTL at each bench edge, with the bench edge that each line stands for,
and the two traces are paired by that edge. The outputs are compared cycle
for cycle, each payload only in the cycles in which the RTL's valid or
ready qualifies it, up to the cycle before the first line in which the
bench's inputs of a domain differ (the parting). Lines in a domain's reset
are left out.

APB accesses cross to the core through synchronizers, so with delays an
access can take another number of cycles within the bounds of the
interface datasheet (Section 7.1), and the bench then follows another
timeline. An output that differs before the parting inside a crossing
window starts a divergence, which is recorded with its cause. The windows
are each core register access from its setup phase to two APB cycles
after its ready, and each change of ``mbist_en`` and each reset release
from one cycle before to four cycles after. The summary also names the
synchronizer stage whose last change before the difference fell at
another bench edge than in the RTL. A difference outside every window is
a mismatch and fails the run.

After the parting or a divergence the run is judged by the testbench's own
checks, among them the access bounds, by the output rules of Section
10.2.4 and by the order of the output transfers. For each channel whose
accepted input beats equal those of the RTL run, the output transfers must
equal the RTL's in number and order, and a channel whose input beats
differ is listed as not judged. The values that the BIST flags take in
turn must equal the RTL's in every run. The scan shift and capture runs
are compared bit for bit with their zero-delay results on the netlists.

10.2.7 Classes
^^^^^^^^^^^^^^

Every timing check violation is put into one class by
``scripts/gls_classes.py``, which reads the simulator's report, a log of
the clear pins and a log of the synchronizer stages bound into the
netlist. The classes are given below.

.. table:: Classes of the timing check violations

   ================= ================================================================ ============
   Class             Rows                                                             Verdict
   ================= ================================================================ ============
   crossing          checks at the first stage of a synchronizer of the crossing list pass
                     that the sign-off's crossing check accepts, and the recovery and
                     removal of a reset synchronizer's later stages where the log
                     shows their D equal to their reset value at that edge
   reset assertion   setup and hold checks on a D, SCD or SCE pin of a flop whose     pass
                     clear is low across the whole window of the check
   contained         design cases that a contained list names for an event, inside    pass, listed
                     that event's span                                                weakness
   outside           every other row, suggested as stimulus (the bench against a      fail
                     rule of the datasheet or the test protocol) or as design
   ================= ================================================================ ============

The crossing list is derived from the crossings of
``signoff/urial_eq.toml`` and holds nine flops: both stages of
``u_core_reset_sync`` and ``u_apb_reset_sync`` and the first stages of
``u_mbist_sync`` and of the register unit's request, acknowledge, busy and
active synchronizers (run ``classes-1``). Their notifiers are held by
instance, each on its own flop, and by no wider pattern, and
``GLS_CROSSINGS`` can give another list. Recovery, removal and clear width
are never a reset assertion. Where rows fall outside after the first pass,
a second pass of the same simulation logs the clear pins of just the flops
that they name, and its timing check report must equal the first one's.

The contained lists name checks by event. A BIST entry's span is the two
core cycles after E. A core reset's is the reset bound of 10 ns and two
core cycles after the fall of ``core_rst_n``. The lists are listed below.

.. table:: Contained lists of the delayed set

   ====================================== =========== =========================================================
   List                                   Event       Contents and source
   ====================================== =========== =========================================================
   ``tests/bist_entry_contained.txt``     BIST entry  6,180 setup and hold checks of the endpoints of the
                                                      clear's contained groups on release 3.0, written by
                                                      ``make check-bist-clear``
   ``tests/bist_entry_contained_eco.txt`` BIST entry  6,170 checks on the ECO databases, the 3.0 list less ten
                                                      command registers whose paths the ECO blocks
   ``tests/core_reset_contained.txt``     core reset  1,024 checks of the scheduler's 512 transit and channel
                                                      data flops, which only a valid flag on the functional
                                                      reset lets be read, written by
                                                      ``scripts/core_reset_contained.py``
                                                      (``make core-reset-contained``)
   ====================================== =========== =========================================================

10.2.8 Verdict
^^^^^^^^^^^^^^

The target fails on any of the faults below, and on a run that could not be
judged.

* a violation outside its class, or a classifier that could not run
* a port mismatch before the parting, an output stability or hold breach,
  or an unknown control output
* a BIST flag sequence or a scan result unlike the reference
* an SRAM pin outside its window that no contained list takes
* a testbench that does not pass on the RTL or on the netlist
* a missing SDF, log, trace or report, a line of one that is not
  understood, or an SDF not annotated in full
* a run that stops early, without the bench's verdict, or after its
  time-out (``GLS_TIMEOUT``, 900 s)

``GLS_JOBS`` runs that many simulations at once (six by default), and both
corners' delays are written side by side at three router threads each.
``GLS_REJUDGE=1`` judges the runs of an earlier set again from the files
that they left, without writing delays or simulating.

10.2.9 Results
^^^^^^^^^^^^^^

The set was run on release 3.0 as it stood (run ``gls-1``), on the ECO
netlists of release 3.1 with the patched RTL and testbench (run ``gls-3``)
and on those of release 3.2 (run ``eco-32``). Releases 3.1 and 3.2 gave the
same counts in every run and corner, listed below by run and corner as
3.1. Every run and corner not listed had no violation.

.. table:: Classes of the delayed set on release 3.0 and on the 3.1 ECO

   ========= ====== =========== ======== ========= ========= ============ ========= =================
   Run       Corner Release     Crossing Reset     Contained Outside      SRAM pin  Verdict
                                         assertion                        breaches
   ========= ====== =========== ======== ========= ========= ============ ========= =================
   registers slow   3.0 (gls-1) 28       0         0         0            0         PASS
   registers slow   3.1 (gls-3) 25       0         0         0            0         PASS
   registers fast   3.0         5        0         0         0            0         PASS
   registers fast   3.1         5        0         0         0            0         PASS
   resets    slow   3.0         0        2,594     0         673,708      0         FAIL, bench
   resets    slow   3.1         0        22        1         0            0         PASS
   resets    fast   3.0         0        0         0         164,020      0         FAIL, bench
   resets    fast   3.1         0        0         0         0            0         PASS
   bist      slow   3.0         0        9         0         22           7         FAIL, bench
   bist      slow   3.1         0        4         26        0            7,        PASS
                                                                          contained
   bist      fast   3.0         0        0         0         0            0         FAIL, bench
   bist      fast   3.1         0        0         0         0            0         PASS
   ========= ====== =========== ======== ========= ========= ============ ========= =================

On release 3.0, 24 of the 28 runs passed, and the bench failed its reset
check in the resets and bist runs at both corners. On the 3.1 ECO all 28
passed, in 942 s with eight runs at a time, and on the 3.2 ECO all 28
passed, in 676 s with four. No run of either set gave a
recovery or removal row at a synchronizer. The first read of u_chan0's FIR
memory in the bist run took 5,304 ps from ``A_CLK`` to ``A_DOUT`` at the
slow corner and 1,935 ps at the fast one, against 5.302 and 1.934 ns of
the SDF arc written from the Liberty (run ``gls-3``).

The partings of both sets are listed in their run records. On 3.0 the
registers and resets runs parted at an APB write whose acknowledge
crossed one APB cycle later or more. On 3.1 the resets run parted in the
same way at 85.9 us, and the slow workload run diverged at 140.6 ns, where
``u_func_reset_sync`` took the swept release one edge later. Both passed
past their divergence.

10.2.10 Bad inputs
^^^^^^^^^^^^^^^^^^

The set was seen to fail on the inputs below, whose commands run
``gls-3`` records. The widened window and the three damaged SDF files were
tried on the 3.0 finals with the 3.0 testbench, and each added its own
faults to those of the unchanged run. ``scripts/gls_damage.py`` scales the
delays of one cell's paths, or adds delay on the wire into one pin, in a
copy of an SDF, which the set takes as it stands with
``GLS_SDF=CORNER=FILE``.

.. table:: Bad inputs of the delayed set

   ============================================== ======================================================
   Input                                          Failure
   ============================================== ======================================================
   release 3.0 before its corrections             resets and bist fail at both corners (run ``gls-1``)
   ``s_axis_tvalid``'s window widened to 6.0 ns,  bist fast: unknown control outputs, SRAM pins unknown
   past its budget (``GLS_WIDEN``)                at their edges, bench errors
   ``s_axis_tvalid``'s input buffer scaled by 80, bist slow: ``m_axis`` ports differ from the RTL
   beyond the period                              outside any crossing, no output transfer
   2.6 ns added into ``A_MEN`` of u_chan0's FIR   bist slow: SRAM pin breaches at that pin, margin
   memory, into its setup window                  -171 ps
   ``m_axis_tvalid``'s output buffer scaled by    bist slow: ``m_axis_tvalid`` changes 2,984 ps after
   12, past its budget                            its edge, where its budget ends at 2,650 ps
   the crossing list without                      registers slow: its first stage's rows outside their
   ``u_regs.u_ack_sync`` (``GLS_CROSSINGS``)      class, ``apb_pready`` unknown, bench errors
   ============================================== ======================================================

10.2.11 Not simulated or not judged
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The capture runs use one pattern a clock domain (``GLS_CAPTURE_PATTERNS``),
  where ``make check-capture`` uses 32 without delays.
* The bench's input changes outside their windows are listed as late and
  not judged. In the resets run they are the stream and APB inputs in test
  mode and ``apb_psel`` and ``apb_penable`` at the APB resets in
  mid-access, and in the capture runs the protocol's steps with the clocks
  stopped.
* The scan benches release their resets with the clock running, which the
  test protocol does not allow.
* No reset synchronizer recovery or removal arose in any run, so that part
  of the crossing class was shown on constructed reports only (run
  ``classes-1``).
* The resets run lowers ``test_mode`` with both resets high and carries on,
  which the test protocol (interface datasheet, Section 11.1) does not
  allow. It produced no violation.
* Some containment reasons rest on reading the RTL or the netlist rather
  than on the simulation, among them the masking of ``partition_wake`` at
  BIST entry and the valid flags that qualify unreset data (runs
  ``bistentry-3`` and ``eco-31``).
* ``make test-gls-classes`` was last run in full before the contained lists
  were added (run ``classes-1``). Its constructed cases pass.
* The netlist trace reads the bench's inputs at the reference edge and the
  RTL trace at the bench's edge, so a reset released in the 1.25 ns between
  them parts the runs at the release. In run ``gls-3`` the idle, registers,
  random and one_channel runs parted there at both corners and were
  compared with the RTL only after the parting, by the rules above.
* A divergence names the crossing window in which it falls, and the
  windows of a reset release end four cycles after it. The slow workload
  divergence of ``gls-3``, caused by the functional reset synchronizer, is
  therefore recorded under the APB reset's release, while its moved stage
  is named correctly.

10.3 ECO checks
---------------

Five checks serve the metal-only ECO of release 3.2 and run in ``make
check-scripts-eco``. ``make check-eco-entry`` sweeps BIST entry across a
coefficient access and 24 register reads in ``tests/eco_entry_tb.sv`` on
the 3.0 RTL, the patched RTL and the ECO netlist, asserts the values that
``check-bist-clear`` takes for the cycle from E to E+1, and requires the
ECO netlist to answer exactly as the patched RTL, one core cycle later than
release 3.0 where 3.0 answers in that cycle. ``make compare-ports-eco``
compares every port of the 12 testbench runs on the patched RTL with those
on the 3.0 RTL given the ID 0x4551_0302. ``make check-masks`` compares the
ECO top's GDS with that of release 3.0 (Section 8.1).

The testbench run ``bist_exit`` of release 3.2 writes CTRL and a RANGEn at
each core cycle from 0 to 17 after the fall of ``mbist_en``, each after a
whole March run, and reads the register back 24 core cycles after the fall.
A write that ended with PSLVERR must read 0, and one that ended OKAY its
own value. The run also fails when no write of a register ended with
PSLVERR or none ended OKAY, so that the sweep spans the exit. ``make
check-bist-exit`` runs it on the patched RTL and on a copy without the
exit term of ``entry_settle``, and passes only if the first passes and the
second loses a write that ended OKAY. ``make check-bist-exit-netlist`` runs it on
the ECO top with the 3.0 partition, without delays. The sign-off command's
bench takes at most 12 runs, so ``bist_exit`` is not in the ECO
configuration's run list, and neither the delayed set nor the port
comparison runs it. Continuous integration runs ``make check-bist-exit``.

An access that reaches the core while the functional reset still holds the
registers after BIST waits up to 2 core cycles, so its bound is
21 TC + 4 TA (interface datasheet, Section 7.1). No run builds that case with a
coefficient read that wakes a partition. The bench holds every transfer to
19 TC + 4 TA, and the writes of ``bist_exit`` end within 80 ns.

The results and the bad inputs of the entry checks are in run ``eco-31``,
and those of the exit checks in runs ``bench-33`` and ``eco-32``.
