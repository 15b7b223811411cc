.. ============================================================================
.. specification.rst
.. Urial-EQ specification: plan, floorplan, clocking, budgets
.. ============================================================================

========================
Urial-EQ specification
========================

1 Design
========

Urial-EQ is the waveform readout equalizer of a four-channel oscilloscope
acquisition ASIC in IHP SG13G2. Stored records return from the acquisition
memory controller as segments on a 64-bit AXI4-Stream, eight 8-bit samples a
beat. A segment scheduler steers each beat by TDEST to one of four identical
channel partitions. Each partition removes interleave mismatch (per-phase
offset and gain and a four-tap skew filter), applies an 11-tap channel-response
FIR and rounds to 16 bits. A merge packs the corrected samples four to a beat
and returns them on a 64-bit AXI4-Stream. The partitions run at one sample a
core cycle, 640 MS/s for the block at 160 MHz.

This document plans releases 3.0 to 3.2. Release 3.0 is the 160 MHz
grade of release 2.0, which runs at 140 MHz (560 MS/s), release 3.1 a
metal revision of the 3.0 top that adds simulation with the layout's
delays to the sign-off, and release 3.2 the metal revision that replaces
it and also holds register accesses as the block leaves BIST. Section 15
gives the grade, the timing study of the 2.0 layouts at 6.25 ns, the
retiming plan, the area estimate, the retimed RTL and the results of the
3.0 layouts, Section 16 gives release 3.1 and Section 17 release 3.2. Figures of the 2.0 layouts elsewhere in this document are
marked as such.

Ports, registers and the bit-exact behaviour are given in the Urial-EQ
interface datasheet. This document holds the plan behind them and derives its
sizes and margins.

2 Targets
=========

The customer's targets are listed below. Each is checked by the sign-off
command or by one of the project's own scripts.

.. table:: Targets

   ================================================ ============================== =====================
   Target                                           Value                          Checked by
   ================================================ ============================== =====================
   core clock, slow corner (1.08 V, 125 C), OCV 5%  160 MHz (6.25 ns)              sign-off timing
   setup and hold uncertainty                       215 ps, 50 ps                  sign-off sdc
   APB clock, scan shift clock                      50 MHz, 20 MHz                 sign-off sdc
   input stream delay                               2.9 ns                         sign-off sdc
   output stream delay                              3.6 ns                         sign-off sdc
   APB delay                                        9 ns both ways                 sign-off sdc
   partition utilization                            56%                            floorplan check
   channel between partitions                       at most 40 um                  floorplan check
   static IR drop at 1.25 times full-load power     2% per rail                    sign-off ir (0.8% a level)
   idle standard-cell power                         at most 15% of full load       power script
   one channel streaming, block power with SRAMs    at most 40% of full load       power script
   input beat to corrected output                   exactly 35 core cycles         testbench
   throughput, four channels                        at least 633.6 MS/s            testbench
   BIST                                             passes on all 14 SRAMs         netlist simulation
   ================================================ ============================== =====================

3 Architecture
==============

The top holds four units and each partition five. SRAMs, clock gates and
synchronizers stand behind wrappers (``eq_sram``, ``eq_clock_gate``,
``eq_sync``, ``eq_reset_sync``).

.. table:: Units

   ================ ============= =============================================================
   Unit             Module        Function
   ================ ============= =============================================================
   scheduler        eq_scheduler  input register, packet state and TUSER per channel, one
                                  channel register per partition, wake, drops
   merge            eq_merge      two pipeline stages per channel, packing, round-robin,
                                  512-beat FIFO in two 256x64 SRAMs with a bypass, credits
   registers        eq_apb_regs   APB4 slave, request and acknowledge crossing, coefficient
                                  access, status and sticky errors
   memory BIST      eq_mbist      March SS on all 14 SRAMs in lock step
   unpacker         eq_unpacker   input register, staging, 256x32 segment buffer, descriptor
                                  queue, sample issue, credits
   correction       eq_correction 256x64 coefficient SRAM, offset and gain, skew filter
   FIR              eq_fir        256x48 coefficient-set SRAM, shadow taps, 11-tap FIR
   rounding         eq_round      round half to even, saturation, output register
   ================ ============= =============================================================

Compared with the architecture plan, three boundary signals moved. The range
code travels with the segment's first beat (``seg_range``), because a range
written while segments are queued must not reach them. The channel enable
stays in the scheduler, which samples it at each segment's first beat. The
partition gets a second reset (``func_rst_n``) and a BIST clear, so that BIST
can hold the functional logic in reset while its own flags and the clock
gate's enable register stay out of that reset.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has two asynchronous clocks, ``core_clk`` and ``apb_clk``, which meet
only in the registers unit. A register request and its acknowledge each cross
through a two-flop synchronizer, and the command and data they qualify are
held stable in flops while the request is high. Core configuration lives in
core-domain registers, so an APB reset alone leaves streaming undisturbed.

.. table:: Clocks by mode

   ======== =========================== =========================
   Mode     core_clk                    apb_clk
   ======== =========================== =========================
   func     6.25 ns                     20 ns
   shift    50 ns                       50 ns
   capture  50 ns                       50 ns
   mbist    6.25 ns                     20 ns
   ======== =========================== =========================

4.2 Partition clock gating
--------------------------

Each partition has one root clock gate (``sg13g2_slgcp_1``) at its clock pin.
Its enable comes from one register inside the partition on the ungated root
clock, which takes ``wake`` or the partition's own activity: a beat in the
input register, samples in the segment buffer or the filter pipeline, a
pending coefficient access, or a credit count below 128. ``wake`` only starts
the clock. The partition alone decides when it stops, after every beat it
issued has left ``m_axis`` and returned its credit. The gate's enable path is
therefore local, and the cross-boundary path from the scheduler ends on an
ordinary register with a full cycle.

The scheduler and the registers unit raise ``wake`` at least three cycles
before they hand over a beat or a request, and ``seg_ready`` is low unless the
enable register is set. BIST forces every gate open through ``wake``, and
``scan_en`` opens every gate through its test enable.

4.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A third synchronizer makes the functional
reset from the core reset and the BIST hold. With ``test_mode`` high all three
are bypassed to the reset ports. The stream handshake flops also fall
through their D inputs on the edge at which the BIST hold begins, so that
the ports fall within their budgets (Section 15.8).

.. table:: Resets

   ============= ========= ================================================================
   Reset         Domain    Clears
   ============= ========= ================================================================
   core reset    core_clk  everything in the core domain, BIST flags and gate enables too
   func reset    core_clk  scheduler, merge, core registers, partitions' functional logic;
                           also held during BIST
   APB reset     apb_clk   APB-side registers and the request flag; not the held command
   ============= ========= ================================================================

4.4 Modes
---------

The modes differ by case analysis on the test ports. In capture ``scan_en``
is left free and timed as an input at 40% of the 50 ns period against both
clocks, so its fall before and its rise after the capture pulse reach every
scan multiplexer and clock gate test enable.

.. table:: Modes

   ======= ========= ======= ======== ============================
   Mode    test_mode scan_en mbist_en Clocks
   ======= ========= ======= ======== ============================
   func    0         0       0        160 MHz and 50 MHz
   shift   1         1       0        both 20 MHz
   capture 1         free    0        both 20 MHz
   mbist   0         0       1        160 MHz and 50 MHz
   ======= ========= ======= ======== ============================

The crossing bounds between the two clocks stand in capture too, because
the scan test protocol gives each pattern one capture pulse on one clock
(Urial-EQ interface datasheet, Section 11.1).

5 Memories
==========

All 14 SRAMs are single-port IHP macros with their own BIST port, used at full
size.

.. table:: Memories

   =============== ================================ ===== ==================================
   Memory          Macro                            Count Access rate at full load
   =============== ================================ ===== ==================================
   segment buffer  RM_IHPSG13_1P_256x32_c2_bm_bist  4     2 writes and 2 reads every 8 cycles
   correction      RM_IHPSG13_1P_256x64_c2_bm_bist  4     one read a cycle
   FIR sets        RM_IHPSG13_1P_256x48_c2_bm_bist  4     3 reads a segment
   output buffers  RM_IHPSG13_1P_256x64_c2_bm_bist  2     none while the bypass serves
   =============== ================================ ===== ==================================

The macros set the clock. At the slow corner their clock-to-output is 5.13 to
5.40 ns at the loads of these layouts and up to 5.57 ns at the edge of the
Liberty tables, and their input hold 0.90 to 1.08 ns (0.34 to 0.41 ns at
the fast corner). Read data is captured by flops that stand at the macro's
pins with no logic in front of them, and each SRAM clock pin leads the flops
that face it by about 0.6 ns from its own branch of the tree. At 6.25 ns the
read path then has

    6.25 + 0.6 - 1.05 x 5.40 - 0.215 - 0.15 = 0.82 ns

of slack at the slow corner. The terms are the period, the lead, the
clock-to-output with the late derate of 5%, the setup uncertainty and a
0.15 ns capture setup. The worst case takes the lead at the window's lower
edge, the tables' 5.57 ns and a scan flop's setup of 0.39 ns, and leaves

    6.25 + 0.4 - 1.05 x 5.57 - 0.215 - 0.39 = 0.197 ns

The leads of release 3.0 are therefore aimed at the upper half of the
window. That read data goes straight into a register, in mbist mode too, is
a rule of the design and does not rest on this margin. A flop launching into
the macro changes its pin about 0.6 + 0.3 ns after the macro's edge, which
covers most of the input hold. A_DLY is tied to 1 and A_BIST_CLK to the
A_CLK net in each wrapper.

The lead is held between 0.4 and 0.8 ns at the slow corner on the final
extracted wires of each level, which is the 0.6 ns aim with 0.2 ns either
side. Below 0.4 ns the worst read path keeps less than its 0.197 ns at
6.25 ns and the input hold loses its cover, and every nanosecond above the
aim is taken from the paths that launch into the macro. Every SRAM clock pin
is measured against every flop that faces it. From release 1.2 a tenth of
the window is kept in hand, so every lead must lie between 0.44 and 0.76 ns.
In the release 2.0 layouts the leads lie between 0.537 and 0.646 ns in the
partition and between 0.494 and 0.689 ns at the top's output buffers (run
``scripts-7``). In release 3.0 they lie between 0.596 and 0.682 ns in the
partition and between 0.476 and 0.636 ns at the output buffers (run
``scripts-8``), and the read paths keep +0.603 to +0.775 ns flat at the
slow corner (Section 15.9).

6 Pipeline and latency
======================

Latency is counted from the input beat's acceptance to the output beat that
holds its last corrected sample, with no backlog and no backpressure. The
customer's limit was 48 core cycles. Every release so far has given 35,
and the display processor aligns the four channels by that figure, so from
release 2.0 the latency is exactly 35 cycles. The 2.0 RTL and final
netlists give 35 for every isolated beat (runs ``bench-20`` and
``signoff-20``). The interface datasheet, Section 6, gives the conditions.

The plan budgeted the stages as follows.

.. table:: Latency budget

   =================================================================== ======
   Stage                                                               Cycles
   =================================================================== ======
   scheduler input register and channel register                       2
   wake of an idle partition                                           3
   partition input register, staging and SRAM write                    3
   SRAM read, output register and sample select                        3
   last of eight samples of the beat                                   7
   correction (coefficient read 2, offset and gain 3, skew filter 3)    8
   FIR (two multiplier stages, three adder stages)                     5
   rounding and partition output register                              2
   top pipeline registers, packing, arbitration, output register       5
   total                                                               38
   =================================================================== ======

The wake delays only a segment's first beat. That beat's samples are all
discarded, because D' is at least 16, and the scheduler holds ``wake`` until
the segment's last beat, so a beat with payload never waits for the
partition's clock. It passes the other stages alone, 35 cycles, which is
the figure that the testbench's latency run prints
(``FIGURE latency_cycles``).

7 Throughput and flow control
=============================

A 64-bit beat takes two writes into the single-port 256x32 segment buffer, and
the filter reads one word every four samples, so a partition at full rate uses
4 of every 8 cycles of its buffer. The four partitions together take one beat
every two cycles, well within one beat a cycle on ``s_axis``. TDEST is read on
every beat, so the source can feed all four partitions at once. A source that
sends each segment whole feeds one partition at a time, which the buffer
limits to about 3 samples a cycle for the block.

Credits count output beats. The 512-beat output FIFO is divided into 128
credits a channel, which is the 512 entries over four channels. The unpacker
takes one credit for each group of four payload samples and the merge returns
it when the beat leaves ``m_axis``, so the FIFO can never overflow and the
filters never stall. The FIFO's two single-port SRAMs hold even and odd beats,
so one write and one read a cycle can be served with a small write skid.

The segment buffer holds 1,024 samples (128 beats). Its partition reads one
sample a cycle, so a full buffer lasts its channel 1,024 cycles, 6.4 us at
6.25 ns (7.31 us at 7.142 ns). Even at the block's full rate of 640 MS/s the
same samples take 1.6 us (1.83 us at 560 MS/s). The descriptor queue holds 8
segments, so segments of 16 beats or more never stop on it.

8 Arithmetic
============

The widths follow from the datasheet's formulas. A sample x is s8, and the
offset is s10 in quarter input LSBs, so s = 4x + offset lies in
[-1024, 1019] and needs 11 bits. The gain is u14 with 8192 as unity, so
(s x gain) >>> 11 stays within 14 bits. Four s10 skew taps with 256 as unity
on 14-bit values give at most 2^24, which is shifted by 8 and saturated to 16
bits. Eleven s12 FIR taps on 16-bit values give at most 11 x 2^26, within 32
bits. The rounding keeps 16 bits from y / 1024, so a path of unit coefficients
yields 16x, and the 8-bit input occupies the upper 12 bits of the output with
headroom for gain above one.

The FIR tap count moves the partition's size most. The plan set 12 taps and
allowed 8 to 16 after trial synthesis, with throughput unchanged. Trial
synthesis of the partition at the slow corner (run ``eq_channel-synth-taps``)
gave the counts below, without buffers and ties. Eleven taps come nearest the
estimate of 18,000 cells, so TAPS is 11. The warm-up W becomes 13, and the
valid discard counts stay 16 to 28.

.. table:: Partition size by tap count

   ===== ============= ==========
   TAPS  Logic cells   Registers
   ===== ============= ==========
   10    17,218        2,745
   11    18,282        2,857
   12    19,385        2,969
   ===== ============= ==========

9 Hierarchy and floorplan
=========================

9.1 Partition
-------------

Each partition is hardened once and placed four times. With 18,000 cells at
about 410,000 um2 after scan, tree and repair, and 213,500 um2 of SRAM, the
core is

    (410,000 + 213,500) / 0.56 = 1,113,000 um2

which a core of about 800 x 1,400 um provides. Run ``eq_channel-cts-1``
measured 586,000 um2 of cells and SRAM after the tree and repair, and with
0.5% for routing repair and antenna diodes the core is

    586,000 x 1.005 / 0.56 = 1,051,600 um2

which 350 rows of 795.36 um (1,323.00 um) provide. The partition is
800.16 x 1,330.56 um up to release 2.0. Release 3.0 adds two rows for the
sizing at 6.25 ns, to 800.16 x 1,338.12 um (Section 15.5).

.. table:: Partition macros

   ================ ========================== =============== ============ ===========
   Memory           Placement                  Size (um)       Orientation  DEF
   ================ ========================== =============== ============ ===========
   correction       west edge, full strip      118.78 x 784.48 R90          W
   segment buffer   east edge, north           118.78 x 416.64 R270         E
   FIR sets         east edge, south           118.78 x 596.48 R270         E
   ================ ========================== =============== ============ ===========

Every signal pin of these macros lies on the macro's south edge, so R90 faces
the west strip's pins east and R270 the east strips' pins west, toward the
logic. No signal crosses an SRAM, and Metal5 stays free for the grid and long
logic wires. The segment buffer stands near the input pins and the unpacker,
the FIR memory beside the FIR's adder tree at the south, and the correction
memory beside the correction datapath. Port pins are spread along the north
edge in interface groups, above the logic that uses them.

9.2 Top
-------

The top is 3,360 x 1,675 um (2:1). The four partitions stand in a row
along the south edge, 4 x 800 um with three channels of at most 40 um, and a
300 um band above them holds the top's units: the scheduler at the west end by
the input pins, the merge and its two output buffers (unrotated, pins facing
south) at the east end by the output pins, and the registers and BIST
controller in the middle under their north-edge pins. A channel register of
the scheduler and a pipeline register of the merge stand above each
partition, so a boundary path runs about 100 um, and the west-to-east runs of
up to 3.3 mm have a register stage every 1.5 mm.

9.3 Band height
---------------

The band is set by the horizontal wiring under the output buffers, not by
the cell area of the top's own logic. The plan's band of 240 um assumed
12,000 cells, and the first synthesis gave about 18,600 (run
``urial_eq-place-1``), so the band was made 300 um. The logic has since
fallen to about 11,100 cells (run ``power-idle-1``), and both limits were
derived again. The floorplan rounds the die height up to the 3.78 um row
grid, so a band of 300 um is built 301.30 um high.

The band's rows are 3,320.16 um wide, less 1,633.28 x 139.86 um beside and
under the output buffers and their halo, and they start 10 um above the
partitions. A band of height h therefore holds

    rows = 3,320.16 x (h - 14.02) - 228,430 um2

The top's own cells take about 335,000 um2 when global placement starts,
and about 417,000 um2 after the clock tree, repair and antenna diodes (run
``urial_eq-signoff-1``). At the placer's target density of 0.60 they need
558,000 um2 of rows, which a band of 252 um gives, with 74% utilization at
the end.

Every net that runs along the band crosses each vertical line through it
on Metal3 or Metal5, the horizontal signal layers, with 2.38 tracks per um
on each. The output buffers stand in the top 118.78 um of the band from
x = 1,727 um to the east end, and they obstruct Metal1 to Metal4. Metal5
over them is reached only through the few TopMetal1 tracks, so the strip
between the partitions and the buffers' pin edge must carry the wiring
there. The buses that cross the line x = 2,100 um, above partition 2 and
under the west buffer, are counted from the RTL ports in the following
table.

.. table:: Buses across x = 2,100 um

   ========================== ================================================ =====
   Bus                        Between                                          Bits
   ========================== ================================================ =====
   segment and transit stage  scheduler and partition 3                           88
   samples                    partitions 0 to 2 and the merge                     57
   configuration              registers and partition 3, write word shared       140
   BIST                       BIST controller, partition 3 and output buffers     19
   buffer words               west output buffer and the merge                   150
   total                                                                         454
   ========================== ================================================ =====

The west buffer's 294 pin nets are spread along its width, and about half
of them cross the line to the merge's logic further east. The placed
netlist of the 300 um band has 619 nets across the line (run
``urial_eq-band-1``), because the merge's tags and pointers, the scan
chains, the clock, reset and enable trees and the repair buffers are spread
along the band too. Metal5 loses two 2.2 um supply straps in every 37.8 um,
and at each TopMetal1 pair both layers lose the pads of the rail via stacks,
so about three quarters of the tracks carry signals. The strip then needs

    620 / (2 x 2.38 x 0.75) = 174 um

and the band 174 + 118.78 um, with up to 3.78 um more where the buffers'
row rounds down, that is about 295 um. West of the buffers the whole band
is open, and its worst line (x = 1,260 um, 647 nets) needs 181 um.

The band therefore stays at 300 um, which leaves a strip of 181.44 um under
the buffers. Global route of lower bands (run ``urial_eq-band-1``) agrees.
At 260 and 270 um the router took the surplus over the west buffer on
Metal5 and overflowed on TopMetal1 at the buffer's pin edge, with every
placement seed tried. At 280 um one of three seeds overflowed, and at 290
and 300 um none did.

10 Power grid and IR budget
===========================

The partition's grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps, which are its supply pins. Over the turned SRAM strips the
TopMetal1 straps cross the macros' Metal4 supply pins and join them by via
stacks. The top adds TopMetal2 horizontal straps over the whole die, joined to
every partition's TopMetal1 pins, and its own Metal5 and TopMetal1 grid in the
band. Power enters at five feed points per rail on TopMetal2, spread along the
width over the partition row.

The static drop limit is 2% of the supply at 1.25 times full-load power. Drop
scales with current, so the limit is 2 / 1.25 = 1.6% at full-load power. The
drops of the two levels add, and each level is given half, 0.8% at full-load
power, which is the limit that the sign-off command measures on the full-load
workload at the typical corner. Both levels' sign-off take power and drop over
the steady window of the workload run, in which all four channels stream at
the full rate, so each partition copy counts at its full-load draw. From
release 1.2 the top keeps a tenth of its share in hand, a drop of at most
0.72%. The release 3.0 layouts drop 0.054% in the partition and 0.684% at
the top, 0.737% in all, at 204.90 mW (runs ``signoff-30`` and
``power-30``), so the top keeps 0.036 points of its 0.72%. Release 2.0
dropped 0.038% and 0.541% (run ``signoff-20``). Scaled with the clock,
those gave an estimate of 0.043% and 0.62% for 3.0, which fell short
because the top's drop rose by 26% where its power rose by 12%. The grid,
feed points and shares are those of release 2.0.

The band draws its current from the feed points over the partition row
through the TopMetal1 straps in the channels between partitions, since no
TopMetal2 strap reaches both a partition's TopMetal1 pins and the band's own
straps. Each channel holds one pair of 12 um straps for that, three times
the band's 4 um, with about 6 um left to either partition.

11 Power budgets
================

The testbench has a full-load run (four channels streaming), a one-channel run
and an idle run. Power for each comes from gate-level activity on the final
netlists with extracted parasitics, summed over the top and its four
partitions. Idle standard-cell power must be at most 15% of full-load
standard-cell power, and one-channel block power, SRAMs included, at most 40%
of full-load block power. In idle the partitions' root gates are closed and
every SRAM is deselected, and the scheduler and merge drive no data toward an
idle partition, so an idle partition draws leakage only.

Release 3.0 draws 204.90 mW at full load over the steady window of the
workload run (run ``signoff-30``), against 183.25 mW for release 2.0 (run
``signoff-20``). In the power check's runs at 6.25 ns, idle standard-cell
power is 8.3% of that at full load and one-channel block power 28.3% (run
``power-30``), where release 2.0 gave 7.9% and 27.6% (run ``scripts-7``).

12 Test
=======

12.1 Scan
---------

Full scan uses scan flops with reset and clock gates with a test enable. There
are 20 chains: four in each partition and four at the top (three core, one
APB), with no chain mixing clocks and none ending on a synchronizer's first
stage. The spare flops of Section 13 stand in the chains of their clock
domains like any other flop. At 20 MHz a chain of about 1,000 flops shifts in
50 us. Release 3.0 keeps the scan protocol, and Section 15.6 gives its
chain lengths, order and test time from the 3.0 netlists. The chains are
flushed in simulation by the project's own script, which also follows each
spare flop's output and requires it to carry both values.

Capture follows the protocol of the interface datasheet, Section 11.1: both
resets low while ``test_mode`` changes, one capture pulse on one clock a
pattern, and a normal reset release after the test. The flops that capture
SRAM read data are masked, since the memories take arbitrary operations
during shift and capture. A project script loads random patterns through
every chain of the final netlists, captures on each clock and compares every
unmasked flop with the netlist's own next state. No ATPG tool is installed,
so no pattern set or stuck-at coverage figure is planned.

12.2 Memory BIST
----------------

The BIST controller runs March SS (22N) on all 14 memories in lock step. It
is the test that "Power / Capacity Scaling: Energy Savings With Simple
Fault-Tolerant Caches" (Section 1) applied to its SRAMs. Every memory has 256 words, so one
run takes 22 x 256 = 5,632 operation cycles plus entry and exit, about 5,700
core cycles. Solid backgrounds are used, and none of that document's voltage
scaling. One controller broadcasts each operation, and each SRAM wrapper
compares its own read data and keeps a sticky fail flag.

The macro allows no operation in the cycle before and the cycle after
A_BIST_EN changes, with A_MEN and A_BIST_MEN low, and it switches its clock by
A_BIST_EN. On the synchronized rise of ``mbist_en`` the block drops
``s_axis_tready``, holds the functional logic in reset with every A_MEN low,
starts every partition clock, raises A_BIST_EN after one idle cycle and starts
the March one cycle later. Exit mirrors this and leaves the block in its reset
state.

13 Spare cells and libraries
============================

Both levels carry spare groups for a metal-only ECO, each of 2 ``inv_1``,
2 ``nand2_1``, 2 ``nor2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1``,
``mux2_1`` and one ``sdfrbpq_1``, with one ``tielo`` for every seven tied
inputs, 183.3 um2 a group. The partition's plan is one group for each
150 x 150 um of logic between its SRAM strips, 32 groups, and the top's
16 in its band. Every gate input and the flop's data input are tied low, and
every gate output is left open. The flop's clock joins the nearest leaf of
its domain's gated clock before the tree is built, since a flop with a tied
clock is an unclocked register.

The spare flop takes the reset that most registers of its clock domain take,
after the test-mode bypass of Section 4.3. That is the functional reset (port
``func_rst_n``) in the partition, and at the top the functional reset for
``core_clk`` and the APB reset for ``apb_clk``. Its scan enable is
``scan_en``, and it stands in a scan chain of its domain, just ahead of the
nearest chained register of that domain. The flop's clear is the inverse of
its reset pin, so a flop with a tied-low reset would hold its chain at 0. Scan
then reaches any logic that an ECO builds on a spare flop. The new reset and
scan enable loads are buffered within the fanout limit of 8
(Section 14.2).

The partition's outline is fixed, so its utilization with the spares must
stay at least 0.05% below the 56% that sized the core, at most 55.95%, or
588,740 um2 of its 1,052,261 um2. The area is recovered last, on the
routed database after antenna and hold repair: tie cells of one kind
within 30 um are merged up to seven loads, cells that keep 0.5 ns of setup
slack at the slow corner are downsized, and where that is not enough whole
spare groups are left out, down to 24. The chain is closed around each spare
flop that is left out, and each such chain is one flop shorter. The
partition of release 2.0 keeps all 32 groups at 55.95%, 588,739 um2 (run
``signoff-20``). Release 3.0 keeps no group in reserve: its outline was
sized to hold all 32, the flow stops rather than leave one out, and the
partition holds 592,104 um2 of its 1,058,274 um2 core at 55.95% (run
``signoff-30``).

Every step reads the PDK's standard-cell Liberty (revision 0.1.4), and the
technology and cell LEF that sign-off's routing check reads.

14 Release 2.0
==============

Release 2.0 is a revision of release 1.3 in every layer. Its RTL holds the
function that release 1.3 made with spare cells, and its layouts remove
three weaknesses of the earlier ones that only new base layers can remove.
The clock, modes, floorplan, outlines, SRAMs, spare group grid and limits
are those of release 1.2. Latency, throughput, flow control and every
register but ID are those of release 1.3.

The repository's RTL, reference model, testbench and vectors describe
release 2.0, and both levels are laid out from them. The sources of
releases 1.0 to 1.2 stand at their own commits, and those of release 1.3
are the sources of release 1.2 with the patches that its commit holds in
``eco/``.

14.1 Function
-------------

Two functions differ from release 1.2, as listed below.

.. table:: Function by release

   ==================== =============== =============================== =========================================
   Function             Unit            Releases 1.0 to 1.2             Releases 1.3 and 2.0
   ==================== =============== =============================== =========================================
   output range         ``eq_round``,   sat16(rhe(y / 1024)), -32768    clip(rhe(y / 1024), -32767, +32767), a
                        all four        to +32767                       rounded -32768 or below gives 0x8001
                        partitions
   ID                   ``eq_apb_regs`` 0x4551_0100                     0x4551_0101 in 1.3, 0x4551_0200 in 2.0
   ==================== =============== =============================== =========================================

The display processor inverts a channel by negating its samples, and -32768
has no 16-bit negation. Rounding and positive saturation are unchanged.

ID bits 15:8 count base-layer revisions and bits 7:0 metal revisions of
that base. Release 1.2 was laid out again in every layer from the RTL of
release 1.0, which holds ID, so it reads the same value as 1.0. A later
metal-only change of release 2.0 counts in bits 7:0, and the first reads
0x4551_0201.

In ``eq_round`` the rounded value is 23 bits wide. A negative value is in
range only when bits 21 to 15 are all ones and bits 14 to 0 are not all
zeros. Any other negative value loads 0x8001 into the output register,
and a positive value with any of bits 21 to 15 set loads 0x7FFF.

The testbench holds directed cases in every channel, with rounded values of
-32768, -32767.5 (a tie that rounds to -32768), -32769, -32767, 32767 and
32768, and the widest overflows of the datapath. With z in [-32768, 32767]
and eleven s12 taps, y lies between 11 x -2048 x 32767 and
11 x -2048 x -32768, so the rounded value lies between -720,874 and
720,896. Each -32768 + 2^k for k from 1 to 14 must pass unclipped, because
a rounded -32768 differs from it in one of bits 14 to 1 alone. An ID read
completes the set. Against the function of release 1.2 exactly the -32768,
tie, below-range and ID cases fail.

14.2 Base layers
----------------

Three rules hold in the layouts of release 2.0 that the earlier layouts
did not meet.

The top's clock tree is balanced against each partition's own flop
insertion delay. In timing flat across the hierarchy, the mean clock
arrival at the top's registers and the mean arrival at each partition's
flops must agree within 0.1 ns, at the slow and at the fast corner. In the
earlier layouts the partitions' flops were clocked well before the top's
registers, so the mean arrival from which the port budgets count fell among
the partitions' flops.

Hold is met flat across the hierarchy, at the slow and fast corners, with
the hold uncertainty of 50 ps (Section 2) and no extra margin on any path.
The earlier layouts gave the registers behind the stream and scan inputs
extra hold uncertainty in the top's repair, so that they passed flat.

Every spare flop stands in a scan chain of its own clock domain. Its reset
is the domain's reset after the test-mode bypass, its scan enable is
``scan_en`` and its D stays tied low. Each chain therefore grows by the
spare flops of its domain, and logic that a later metal-only change builds
on a spare flop is reached by the scan capture test. In the earlier
layouts the spare flops had their reset and scan pins tied low and stood in
no chain.

The release 2.0 layouts meet the three rules with the figures below.

.. table:: Base-layer rules in the release 2.0 layouts

   ============================================ ========================================== ==========
   Rule                                         Result                                     Run
   ============================================ ========================================== ==========
   partition flop means against the top's       within 0.056 ns at the slow corner and     scripts-7
   registers, flat, at most 0.1 ns              0.033 ns at the fast corner
   flat hold with 50 ps uncertainty only        +0.010 ns, fast corner                     scripts-7
   flat setup with the same constraints         +0.312 ns, slow corner                     scripts-7
   spare flops in chains of their domain        144 of 144, each shifting both values      scripts-7
   ============================================ ========================================== ==========

15 Release 3.0
==============

Release 3.0 is the 160 MHz grade of release 2.0 for the acquisition
ASIC's faster product. The core clock is 6.25 ns at the slow corner with
5% OCV and the uncertainties of Section 2, and the block takes 640 MS/s,
one sample a partition a cycle. The APB clock, the tester clock and the
port budgets in ns stay, because the memory controller, the display
processor, the APB master and the tester are unchanged. The SRAMs,
hierarchy, units, pins and floorplan are those of release 2.0.

15.1 Drop-in
------------

A 3.0 part is cycle-exact with a 2.0 part at every port: the same pins on
the same edges, register map, flow control, output range, BIST and a
latency of exactly 35 cycles, by which the display processor aligns the
channels. ID reads 0x4551_0300, a new base-layer revision, which is the
only change that software sees. A 3.0 part also runs at 140 MHz. The 2.0
testbench and vectors are therefore the check of 3.0. The testbench
changes only in its ID value, in the period its runs are given and in
what that period needs (run ``bench-30``), and it is locked before any
retiming lands. Tests that the retiming calls for go into a bench of their
own until the main bench is locked again after release 3.0.

The work runs in two parts. The first holds the timing study of the 2.0
layouts at 6.25 ns, the retiming plan, the area estimate, the testbench at
6.25 ns and the ID, and its RTL is that of release 2.0 with the new ID.
The second part lands the retimed RTL (Section 15.8), lays out both
levels at 6.25 ns, fixes the outline at its RTL freeze, and closes, signs
off and releases 3.0.

15.2 Figures at 6.25 ns
-----------------------

Every figure that this document and the interface datasheet derive from
the core period is restated below. The testbench figures are those of
the 2.0 RTL with the 3.0 ID, and the power and drop at 6.25 ns are those of
the signed-off 3.0 layouts.

.. table:: Figures derived from the core period

   =========================================== ============== ============== ==================
   Figure                                      7.142 ns       6.25 ns        Source
   =========================================== ============== ============== ==================
   block throughput, four channels             560 MS/s       640 MS/s       one sample a
                                                                             partition a cycle
   throughput on the workload run (goal)       560.1 MS/s     640.0 MS/s     ``bench-30``
                                               (554.4)        (633.6)
   core register access bound, 19 TC + 4 TA    215.7 ns       198.75 ns      interface
                                                                             datasheet, 7.1
   longest core register access built          200.0 ns       160.0 ns       ``bench-30``
   first access after an APB reset,            395.7 ns       366.25 ns      interface
   33 TC + 8 TA                                                              datasheet, 7.1
   longest first access after an APB reset     260.0 ns       220.0 ns       ``bench-30``
   built
   segment buffer, 1,024 samples of one        7.31 us        6.4 us         Section 7
   channel at one a cycle
   segment buffer, 1,024 samples at the        1.83 us        1.6 us         Section 7
   block's rate
   SRAM read path at a 0.6 ns lead, 5.40 ns    1.71 ns        0.82 ns        Section 5
   clock-to-output, 0.15 ns setup
   SRAM read path at a 0.4 ns lead, 5.57 ns    1.09 ns        0.197 ns       Section 5
   clock-to-output, 0.39 ns setup
   full-load power                             183.25 mW      204.90 mW      Section 11, run
                                                                             ``signoff-30``
   static drop, partition and top              0.038% and     0.054% and     Section 10, run
                                               0.541%         0.684%         ``signoff-30``
   =========================================== ============== ============== ==================

The input stream has 6.25 - 2.9 - 0.215 = 3.135 ns from its pins to the
scheduler's input register, and the output stream 6.25 - 3.6 - 0.215 =
2.435 ns from the output register to its pins. The ready signals have the
same. ``s_axis_tready`` must leave within 3.135 ns of the clock, and
``m_axis_tready`` must reach every register that it enables within
2.435 ns.

15.3 Timing study of the 2.0 layouts
------------------------------------

The final databases of release 2.0 were timed at 6.25 ns at each level
and flat, at the slow and fast corners, in func, mbist, shift and capture,
with the uncertainties of Section 2 and 5% OCV (run ``speed-1``). The same
loading reproduces the 2.0 sign-off slack at 7.142 ns within 2 ps. The
mbist constraints equal those of func, and so do its figures. The
results are listed below.

.. table:: Release 2.0 layouts at 6.25 ns, slow corner, func (ns)

   ========= ============ ========= ============ ========== ===============
   Level     Setup        TNS       Failing      Hold, fast Recovery
                                    endpoints               (failing)
   ========= ============ ========= ============ ========== ===============
   partition -0.421       -8.612    61           +0.022     +0.102 (0)
   top       -0.580       -41.548   212          +0.056     +1.862 (0)
   flat      -0.580       -78.650   463          +0.022     -0.130 (21)
   ========= ============ ========= ============ ========== ===============

Shift and capture keep at least 21.886 ns of setup, setup at the fast
corner at least 1.427 ns, and no hold check fails in any mode. The
failing endpoints fall into the groups below, named by unit and pipeline
stage. The partition's groups fail alike in all four copies.

.. table:: Failing groups at 6.25 ns

   ==================================== ====== ===== ======== ======== ==============================
   Group                                Level  Ends  WNS (ns) Logic    Worst path from
                                                              cells
   ==================================== ====== ===== ======== ======== ==============================
   merge output register                top    55    -0.580   20       ``u_merge.last_grant``
   partition 3 SRAM wrappers' BIST      flat   16    -0.561   1        ``u_mbist`` broadcast
   registers (address, write, read)
   register read response               top    46    -0.560   10       partition ``cfg_ack``
   top clock gate enables               top    9     -0.443   6        ``u_scheduler.credit``
   FIR multiplier (stage 2)             both   35    -0.421   26 to 29 ``u_fir.history``,
                                                                       ``current_tap``
   scheduler wake count                 top    3     -0.406   2        ``transit_valid``
   partition 3 coefficient command      flat   13    -0.373   1        ``u_regs.cfg_select``
   output FIFO write (SRAM A_DIN), tag  top    56    -0.310   15 to 19 ``u_merge.last_grant``
   rows, prefetch, TLAST
   scheduler channel register           top    16    -0.297   9 to 13  partition ``seg_ready``
   FIR last adder (stage 5)             both   3     -0.210   29       ``u_fir.group_total``
   skew filter (stage 3)                both   15    -0.186   34       ``u_correction.skew_pair``
   register access wake                 top    4     -0.170   9        partition ``busy``
   ``s_axis_tready``                    top    1     -0.128   5        ``u_scheduler.credit``
   resets into partition 3              top    2     -0.129   1        reset synchronizers
   ``m_axis_tready``                    top    5     -0.089   8        port
   skew filter (stage 2), FIR adder     both   8     -0.079   21 to 32 partition registers
   (stage 4), credit count
   ==================================== ====== ===== ======== ======== ==============================

Every partition path runs through 21 to 34 logic cells, mostly of the
smallest drive, because the 2.0 layout downsized every cell with 0.5 ns
of slack at 7.142 ns. At the top, the merge's round-robin grant sets every
failing path of its output register, FIFO writes, tag rows and prefetch,
and the BIST broadcast, coefficient command and resets into partition 3
are wire across the band with one logic cell or none.

The narrow paths of the plan gave the following figures.

* ``s_axis_tready`` leaves 3.263 ns after the clock at the top and
  3.281 ns flat, against 3.135 ns. It is combinational from 18 registers
  of the scheduler through five logic cells, three buffers and a hold
  delay cell.
* ``m_axis_tready`` reaches 124 endpoints, 79 flops and 45 clock gate
  enables, and its worst path needs 1.776 ns of the 2.435 ns, less the
  0.286 ns by which its capturing register is clocked early.
* The partition SRAMs' read paths keep 0.618 to 0.676 ns, and the output
  buffers' only 0.037 and 0.122 ns. All leads lie between 0.494 and
  0.689 ns.
* Every path from the top into the root gates' enable registers passes,
  the least by 0.148 ns into partition 3 through ``cfg_req``.
* The asynchronous clears fail recovery flat at 21 flops in partition 3,
  by 0.130 ns from the core reset into SRAM wrappers' BIST registers and
  by 0.061 ns from the functional reset into spare flops. The stream
  handshake registers that BIST entry clears keep at least 2.456 ns of
  recovery and 0.457 ns of removal.
* Hold at the fast corner keeps +0.022 ns in the partition and flat and
  +0.056 ns at the top, the same as at 7.142 ns.

15.4 Retiming plan
------------------

The plan keeps every register in its stage and adds no stage on any path
from an input port to an output port or inside a handshake or credit loop.
Every port register stays at its edge, and every SRAM's read data still
goes straight into a register. It rests on three runs. The timing study
of the 2.0 layouts (run ``speed-1``) names the failing groups. Layouts of
the unchanged RTL at 6.25 ns (run ``area-1``) show which of them sizing
and repair close. A trial of the top's changes in a build copy (run
``retime-1``) gives their slack, flops and area, each change shown
cycle-exact with release 2.0 by the port comparison under every testbench
run.

The partition needs no retiming. Laid out at 6.25 ns, its worst path
keeps +0.471 ns at global route and +0.476 ns on the extracted 2-row
trial, the FIR multiplier stage as before. The paths of release 2.0 fail
because its area recovery downsized them for 7.142 ns, and the repair at
6.25 ns sizes them up again for 1,390 um2. At the top, four changes take
the arbitration and the ready signals off their paths. The plan for each
failing group is given below.

.. table:: Retiming plan by failing group

   ============================== ====================================== =================== ================= ===== ==========
   Group                          Change                                 Expected slack, all Flat, trial of    Flops Area (um2)
                                                                         four changes (ns,   the plan (ns,
                                                                         run)                ``speed-2``)
   ============================== ====================================== =================== ================= ===== ==========
   merge output register, output  the one-hot grant, its found flag and  +0.597, FIFO write  +0.544, FIFO      +7    +602
   FIFO write, tag rows,          index are registered, taken from the   +0.924              write, tag rows
   prefetch, TLAST                next state of ``beat_valid`` and       (``retime-1``)      and prefetch
                                  ``last_grant``, so the beat select                         +0.800
                                  starts at flops
   ``m_axis_tready``              the next output beat and both outcomes +0.167 on seed 1,   +0.387            0     +102
                                  of the prefetch queue are worked out   the worst of three
                                  from flops, and the port only picks    seeds
                                  between them: 21 endpoints instead of  (``retime-1``)
                                  124
   ``s_axis_tready``              driven by a flop whose input is the    +1.177              +1.112            0     +112
                                  ready term of the input register's     (``retime-1``)
                                  next state, in place of the ``active``
                                  flop
   register read response         the capture's source is taken from     +0.808              +0.709            0     +517
                                  ``cfg_req``, so ``cfg_ack`` only       (``retime-1``)
                                  enables it
   FIR multiplier (stage 2), FIR  none: repair at 6.25 ns sizes the      +0.471 at global    +0.396, skew      0     +1,390 in
   adders (stages 4 and 5), skew  cells that 2.0 downsized               route, +0.476       filter stage 3          all
   filter (stages 2 and 3),                                              extracted
   credit count                                                          (``area-1``)
   BIST broadcast, coefficient    none: repeaters sized for 6.25 ns on   +0.079 at global    +1.163, +0.456,   0     in the
   command and resets into the    the band, the reset tree buffered to   route, seed 1       recovery +0.768         top's
   partitions                     the partition's pin budget             (``retime-1``)                              sizing
   top clock gate enables,        none: sizing and placement at 6.25 ns  none failing        +0.582, +1.519,   0     in the
   scheduler wake count and                                              (``area-1``,        +0.471, +1.099          top's
   channel registers, register                                           ``retime-1``)                               sizing
   access wake
   ============================== ====================================== =================== ================= ===== ==========

Expected slacks are the layout flow's own at the slow corner, on the
placement seed of run ``area-1`` unless stated, with all four changes in
the RTL. The flat column gives the worst path of each group in the trial
of the plan laid out through final and timed flat on extracted wires,
described below. Across three seeds the top's worst path moved by about
0.3 ns, and the four changed groups rose from -0.086 ns at worst unchanged
to +0.167 ns with the changes. The top gains 7 flops and 1,333 um2 of
synthesized area, 0.29%, and the partition no flop. The four changes have
landed as the RTL of the second part (Section 15.8).

The ready signals' loads are cut as follows. ``s_axis_tready`` becomes a
register output with +1.177 ns of slack against its 3.135 ns at global
route and +1.112 ns flat. ``m_axis_tready`` reaches only the output valid, the prefetch head, tail and count, the four
credit return flops and one enable net of the output register's clock
gates, 12 flops and 9 gate enables, where it reached 79 flops and 45 gate
enables. The enables are checked at the gates' clock
pins, about 0.57 ns ahead of the flops, and the trial keeps +0.167 ns on
its worst seed. One clock gate for the whole output register would cut
the load further and was not tried.

The SRAM leads are aimed at the upper half of the 0.4 to 0.8 ns window,
between 0.6 and 0.76 ns. The output buffers' read paths keep only 0.037
and 0.122 ns at the 2.0 leads of 0.574 to 0.689 and 0.494 to 0.611 ns
(run ``speed-1``), and each 0.1 ns of lead adds 0.1 ns to them. Their
address and write data paths come from the registered grant after change
1 and gain what the lead takes.

Three kinds of path are met by the layout rather than by the RTL. The
command bus and BIST broadcast into the farthest partition carry one logic
cell or none over about 3 mm of the band. A register on the way would be
a new stage, and in BIST mode it would move ``mbist_done`` by a cycle, so
these paths are met by repeaters. Their best estimate is +0.079 ns at
global route, the top's worst path after the trial. The clears of
partition 3, which fail recovery flat by 0.130 ns on the 2.0 layout, are
met by buffering the reset tree to the partition's pin budget and are
checked flat. The top's clock gate enables from the scheduler are checked
0.57 ns ahead of their registers and pass after repair. No path is
expected to miss within the stages.

The plan was laid out as a trial through final at both levels, the top's
four changes in a build copy on the 2-row partition, and timed flat with
extracted parasitics (run ``speed-2``). No endpoint failed at either level
or flat, in any mode, at either corner. The results are listed below
beside those of the 2.0 layouts.

.. table:: Trial of the plan at 6.25 ns, flat, against release 2.0 (ns)

   ============================================ ============= =============
   Figure                                       2.0 layouts   Trial of the
                                                (``speed-1``) plan
                                                              (``speed-2``)
   ============================================ ============= =============
   setup, slow corner                           -0.580        +0.387
   failing endpoints                            463           0
   hold, fast corner                            +0.022        +0.018
   recovery, slow corner                        -0.130        +0.623
   ``s_axis_tready``                            -0.146        +1.112
   ``m_axis_tready``                            -0.076        +0.387
   command bus into partition 3                 -0.373        +0.456
   BIST broadcast into partition 3              -0.561        +1.163
   partition 3 clears, recovery                 -0.130        +0.768
   top clock gate enables                       -0.443        +0.582
   output buffers' read paths                   +0.037,       +0.610,
                                                +0.122        +0.685
   ============================================ ============= =============

Two items of the plan were not met by the trial. The flat clock balance
failed on partition 2, whose flops arrived 0.160 ns before the top's
registers at the slow corner. The tree builder put its clock pin on a
tap whose estimated wire was 0.19 ns off the extracted one, and the
delay cell sizes on that tap land 0.141 ns early or 0.177 ns late. Two
more placement seeds balanced within 0.049 and 0.080 ns, and one of them
missed flat hold by 1 ps into the new ``s_axis_tready`` register. The
SRAM leads lay between 0.534 and 0.694 ns, inside the window, but only
the segment buffers' least leads reached the aim of 0.6 ns. The second part needs
a finer balance step at the partition pins than one delay cell on a
fixed tap, and a lead target raised at both levels. Section 15.9 gives the
results of the layouts of the second part.

15.5 Area and outline
---------------------

Both levels were synthesized and laid out from the tree's RTL at 6.25 ns,
the partition through global route and its area recovery step, the top
through routing on the views of the 2.0 partition (run ``area-1``). No
endpoint failed after repair at either level. The partition's worst
slack at global route was +0.471 ns (FIR stage 2) and the top's +0.234 ns
at the tree (``m_axis_tready`` into the output register).

.. table:: Area at 6.25 ns against release 2.0 at 7.142 ns (um2)

   ================================ ============ ============ ========
   Checkpoint                       2.0          Tree at      Growth
                                                 6.25 ns
   ================================ ============ ============ ========
   partition at global route, with  593,759      595,149      +1,390
   SRAMs
   top band after the clock tree    408,804      411,555      +2,751
   ================================ ============ ============ ========

The growth is small, because the synthesis and the repair at 6.25 ns size
up only the paths that need it. The area recovery of release 2.0 still
finds 3,112 um2 to recover at 6.25 ns, against 3,351 um2 in 2.0. On the
2.0 outline the partition still needs 56.104% with all 32 spare groups, so
the outline of release 2.0 does not hold.

Trial outlines, each laid out through the area recovery, gave the rows
below.

.. table:: Trial partition outlines at 6.25 ns (run ``area-1``)

   ===== ============ ================ =========== ============== ============
   Rows  Downsizing   Height (um)      Spare       Utilization    Setup, hold
   added                               groups                     (ns)
   ===== ============ ================ =========== ============== ============
   0     yes          1,330.56         24, short   stopped
   1     yes          1,334.34         29          55.943%        +0.476,
                                                                  +0.054
   2     yes          1,338.12         32          55.950%        +0.476,
                                                                  +0.049
   3     no           1,341.90         31          55.947%        +0.534,
                                                                  +0.066
   4     no           1,345.68         32          55.813%        +0.583,
                                                                  +0.042
   ===== ============ ================ =========== ============== ============

The estimated outline is therefore 2 rows (7.56 um) above release 2.0, a
partition of 800.16 x 1,338.12 um (1,070,710 um2) with the area recovery
of release 2.0, and 4 rows (15.12 um) without it. That is well below the
17 rows (64.26 um) of the die-area ceiling. The top grows by the same
height, to 3,360.48 x 1,682.10 um (5,652,663 um2), and a top laid out on
the 2-row partition met timing through routing. The 2-row outline keeps
no area in hand: it fits at 55.950% exactly, with the tie merging and
downsizing of release 2.0.

The retiming plan of Section 15.4 moves no partition register, so the
partition's estimate stands. The outline was fixed at the RTL freeze at
2 rows, and the final 3.0 partition holds 592,104 um2 of cells, spares and
SRAM on it, 55.950% with all 32 spare groups (run ``signoff-30``). The
floorplan check passes on both final layouts (run ``scripts-8``). One
scan flop with reset takes 63.504 um2, so each 26 flops of the partition
would cost about one row more, and the ceiling is reached at about 416
more flops. The top's changes move the band's utilization by well under a
point. The band stands at 58.2% in both releases.

15.6 Scan
---------

Release 3.0 keeps the scan protocol of the interface datasheet, Section 11:
the ports, the phases, the tester clock and the rules of Section 12.1.
Registers that moved change the flops in the chains and their order, so a
tester program of release 2.0 does not fit a 3.0 part. The figures below
are traced from the 3.0 final netlists of both levels (run ``scan-2``).

The 20 chains hold 16,065 flops, 144 of them spare flops, against 16,058
in release 2.0. The partition keeps its 2,967 flops. The top gains seven,
the registered merge grant of change 1, and ``input_ready`` takes the
place of ``active`` (change 3). Every spare flop stands in a chain of its
clock domain and carried both values in the shift simulation. The chain
lengths are given in the following table.

.. table:: Scan chains of release 3.0 (run scan-2)

   ============== ============ ========= ========= ============ ============
   Chains         Level        Clock     Flops     Spare flops  Release 2.0
   ============== ============ ========= ========= ============ ============
   4p (p = 0..3)  eq_channel   core_clk  742       8            742
   4p + 1         eq_channel   core_clk  743       9            742
   4p + 2         eq_channel   core_clk  740       7            741
   4p + 3         eq_channel   core_clk  742       8            742
   16             urial_eq     core_clk  1,306     4            1,304
   17             urial_eq     core_clk  1,306     4            1,305
   18             urial_eq     core_clk  1,305     4            1,302
   19             urial_eq     apb_clk   280       4            279
   ============== ============ ========= ========= ============ ============

The longest chain holds 1,306 flops, so a load takes 65.3 us at 20 MHz, a
pattern 65.45 us, and a set of N patterns (1,309 N + 1,306) x 50 ns. The
placement of both levels was redone, and the chain order was stitched
again from it: at most 8 flops of any chain keep their place of release
2.0. The masked flops are the same 704 read-word registers as in release
2.0, since no SRAM read register moved. The shift and capture simulations
and the floorplan and scan check pass on the 3.0 netlists and DEFs
(capture: 983,104 bits with no mismatch).

15.7 Equivalence of the retiming
--------------------------------

The 3.0 RTL is checked against the 2.0 RTL, read from commit 1822ed1 with
its ID constant set to 0x4551_0300 in a build copy. Units are classed by
whether any next-state function changed, not by their flop count. Units
whose next-state functions did not change are proved by the equivalence
tool, as for the fold of release 2.0. For units whose next-state
functions changed, a sequential proof is made where the tool can make
one. Every testbench run is also simulated on both RTLs with every
top-level port compared cycle for cycle (``make compare-ports``). The
target reads the 2.0 RTL from the repository's history and fails when it
cannot. It runs in continuous integration on every landing and in the
release run, and its runs are recorded (run ``compare-1`` on the RTL of
the first part, where the two must agree, and runs ``compare-2`` to
``compare-6`` on the landings of the second part). What rests on
simulation alone is listed with the release.

``eq_apb_regs`` rests on simulation. Change 4 adds no flop, but with
``core_state`` in CORE_CFG, ``cfg_req`` 0 and the selected ``cfg_ack`` 1
release 2.0 loads the partition's word into ``resp_data`` where the
retimed RTL holds it. Only the APB domain keeps that state unreachable,
so a proof of the unit with matched registers fails there. A targeted
test covers the unit with an access in CORE_CFG, an APB reset during it
and an abort (design review R30).

The proof was made once, from a clone with history (run ``equiv-30``).
The four units whose next-state functions did not change, ``eq_channel``,
``eq_sync``, ``eq_reset_sync`` and ``eq_mbist``, were proved register by
register, and the scheduler and the merge were proved from reset with
``func_entry`` held low. ``eq_apb_regs`` failed the proof with matched
registers at the 64 bits of ``resp_data`` alone. The same proof of a copy
whose capture takes only the held channel's request in CORE_CFG failed in
the state named above, with the held channel's ``cfg_req`` bit at 0 and
its ``cfg_ack`` at 1. The equivalence tool made no proof from reset of
``eq_apb_regs`` or of the top within its budget, so both rest on
simulation. The items that rest on simulation are listed below.

.. table:: Items resting on simulation (run equiv-30)

   ================================ =============================================
   Item                             Simulation
   ================================ =============================================
   ``eq_apb_regs``                  port comparison (runs ``compare-5`` and
                                    ``compare-6``), targeted test of an access in
                                    CORE_CFG, an APB reset in it and an abort
                                    (run ``bench-31``)
   the top's own logic and its      port comparison (run ``compare-6``)
   units together
   BIST entry through               port comparison (run ``compare-6``), targeted
   ``func_entry``, ``eq_mbist``'s   test of BIST entry with ``test_mode`` low and
   ``hold_entry``, and              high (run ``bench-31``)
   ``test_mode`` high at the top
   ================================ =============================================

15.8 Retimed RTL
----------------

The four changes of Section 15.4 and the synchronous fall at BIST entry
of design review R28 have landed, each in a commit of its own and in the
order below. Before each commit the port comparison with release 2.0
passed on all 12 testbench runs, with every port equal on all 252,955
core and 79,050 APB clock edges. The top gains the 7 flops of the
registered grant, and the partition is unchanged.

.. table:: Retimed RTL as landed

   ======= ============== ================================================= =============
   Commit  Units          Change                                            Port
                                                                            comparison
   ======= ============== ================================================= =============
   f27617b eq_merge       change 1, registered merge grant                  ``compare-2``
   d92681e eq_merge       change 2, ``m_axis_tready`` on 21 endpoints       ``compare-3``
                          instead of 124
   03ce4b9 eq_scheduler   change 3, ``s_axis_tready`` from the              ``compare-4``
                          ``input_ready`` flop
   9d40790 eq_apb_regs    change 4, read response enabled by ``cfg_ack``    ``compare-5``
                          alone
   6c19157 urial_eq,      stream handshakes fall synchronously at BIST      ``compare-6``
           eq_mbist,      entry
           eq_scheduler,
           eq_merge
   ======= ============== ================================================= =============

In release 2.0 the stream handshakes fall at BIST entry through the
functional reset alone. When ``func_hold`` rises, it clears the
functional reset synchronizer asynchronously, and the reset's buffer tree
then clears the scheduler's ready flop and ``m_axis_tvalid``. Only the
recovery of that clear is timed. By the recovery slack of the 2.0
layouts at 6.25 ns (run ``speed-1``) the clear reaches those flops about
3 ns after the edge, and with clear-to-Q and the output path the ports
fall about 1.5 to 2 ns after their budgets of 3.135 and 2.435 ns. The
memory controller can then count a beat that the block drops, and the
display processor can take a beat that the block discards.

In release 3.0 the condition that sets ``func_hold``, the BIST request
seen in the controller's idle state (``hold_entry``), also clears
``input_ready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdest``
through their D inputs. They fall on the edge at which ``func_hold``
rises, from flops, so the fall is a single-cycle path timed against the
port budgets like any other. The condition is masked by ``test_mode``,
as the hold is where it clears the functional reset, so that scanned
state in the BIST controller cannot reach these flops. No stage is
added and no edge moves, and the ports equal those of release 2.0 in
zero-delay simulation (run ``compare-6``). The asynchronous clear through
``func_reset_n`` stays and holds the flops through BIST and every reset.
``m_axis_tdata`` has no reset and keeps its enable.

Zero-delay simulation cannot tell the synchronous fall from the
asynchronous clear, because the clear acts in the same time step. Two
checks on the layouts at 6.25 ns show the fall. ``make
check-bist-entry`` times the path from the entry condition into each port
flop and on to its port at both corners against the port budgets, and
``make gatesim-bist-entry`` runs the testbench's bist and resets runs on
the netlists with slow corner delays and samples the ports at the budget
edges against the RTL. Both pass on the final layouts (Section 15.9) and
fail on release 2.0 (runs ``bistentry-1`` and ``bistentry-2``).

15.9 Results
------------

Both levels were laid out from the retimed RTL at 6.25 ns in run
``closure-30``. They were signed off in whole runs with ``--record`` and
the PDK's extra DRC rules on a rebuild of that flow at commit bc926b9, and
both gave ``SIGNOFF PASS`` (run ``signoff-30``). The project's scripts ran
on the same databases and all passed (run ``scripts-8``), and their power
and drop are given in run ``power-30``. The timing study of run
``speed-30`` timed the closure-30 databases, whose netlists equal the
rebuild's by checksum and whose flat figures the rebuild repeats.

The worst slacks at each level and flat are listed below beside those of
release 2.0 at 7.142 ns. Sign-off times the top with the partition's
Liberty views, and the flat check times the netlists of both levels on
each corner's SPEF.

.. table:: Worst slack of release 3.0 at 6.25 ns (ns)

   ============================== ========== ========== ========== ====================
   Analysis                       Partition  Top        Flat       Release 2.0
                                                                   (partition, top,
                                                                   flat)
   ============================== ========== ========== ========== ====================
   setup, func, slow corner       +0.036     +0.299     +0.287     +0.471, +0.312,
                                                                   +0.312
   setup, func, fast corner       +1.386     +1.558     +1.586     +2.690, -, -
   hold, func, slow corner        +0.146     +0.313     +0.097     +0.140, -, -
   hold, func, fast corner        +0.027     +0.088     +0.027     +0.022, +0.058,
                                                                   +0.010
   capture setup, slow corner     +17.536    +23.459    +21.081    +26.352, +24.054,
                                                                   +21.891
   ============================== ========== ========== ========== ====================

A dash marks a figure that release 2.0 did not record. The partition's
setup figure is the core reset's recovery at ``clock_enable`` against the
clears' budget of 60% of the period outside. Its worst data path keeps
+0.410 ns. The flat check also found every partition's flop mean within
+0.043 ns of the top's registers at the slow corner and -0.035 ns at the
fast one, against 0.1 ns.

The other results of the release are listed below.

.. table:: Release 3.0 results

   ======================================= =========================== =============== ==========
   Figure                                  Release 3.0                 Limit           Run
   ======================================= =========================== =============== ==========
   partition                               800.16 x 1,338.12 um,                       signoff-30
                                           55.950% with 32 spare       55.95%
                                           groups
   top                                     3,360.48 x 1,682.10 um,                     signoff-30
                                           band at 58.2%
   power at full load, block               204.90 mW                                   signoff-30
   idle cells and one-channel block,       8.3% and 28.3%              15% and 40%     power-30
   share of full load
   static drop, partition and top          0.054% and 0.684%           0.8% and 0.72%  power-30
   static drop, both added                 0.737%                      1.6%            power-30
   SRAM leads, partition                   0.596 to 0.682 ns           0.44 to 0.76 ns scripts-8
   SRAM leads, output buffers              0.476 to 0.636 ns           0.44 to 0.76 ns scripts-8
   SRAM read paths, flat                   +0.603 to +0.775 ns         0               speed-30
   stream handshakes after E, slow corner  1.136 ns (``s_axis``),      3.135 and       scripts-8
                                           1.487 ns (``m_axis``)       2.435 ns
   stream handshakes low after             7.267 ns timed,             10 ns           scripts-8
   ``core_rst_n`` falls, slow corner       6.855 ns simulated
   workload throughput, latency            640 MS/s, 35 cycles         633.6 MS/s, 35  signoff-30
   longest core register access, and       160 ns, 220 ns              198.75 ns,      signoff-30
   after an APB reset                                                  366.25 ns
   scan chains                             20 chains, 16,065 flops,                    scripts-8
                                           longest 1,306
   ======================================= =========================== =============== ==========

At the signed-off 6.25 ns a full segment buffer lasts its channel
1,024 x 6.25 ns = 6.4 us, and the same samples take 1.6 us at the block's
rate (Section 7, design review R31).

The groups of the retiming plan are listed below with the expected slack
of Section 15.4, which is run ``retime-1``'s figure with all four changes
in the RTL (design review R29), the trial's flat figure and the flat figure
of the final layouts. Every group keeps +0.296 ns or more.

.. table:: Groups of the retiming plan, flat, func, slow corner (ns)

   ========================================= ============ ======== ========
   Group                                     Expected,    Trial    Release
                                             all four     (speed-  3.0
                                             changes      2)       (speed-
                                                                   30)
   ========================================= ============ ======== ========
   merge output register and TLAST           +0.597       +0.544   +0.296
   output FIFO write, tag rows, prefetch     +0.924       +0.800   +0.683
   ``m_axis_tready``                         +0.167       +0.387   +0.332
   ``s_axis_tready``                         +1.177       +1.112   +2.005
   register read response                    +0.808       +0.709   +0.304
   FIR multiplier (stage 2)                  +0.471       +0.406   +0.413
   FIR adders (stages 4 and 5)               +0.471       +0.557   +0.546
   skew filter (stages 2 and 3)              +0.471       +0.396   +0.410
   BIST broadcast into the partitions        +0.079       +1.163   +0.987
   coefficient command                       +0.079       +0.456   +0.353
   clears of the partitions, recovery        +0.079       +0.768   +0.357
   top clock gate enables                    none failing +0.582   +0.354
   scheduler wake count                      none failing +1.519   +1.028
   scheduler channel register                none failing +0.471   +0.359
   register access wake                      none failing +1.099   +0.323
   ========================================= ============ ======== ========

The top's groups keep less than in the trial, by up to 0.78 ns for the
paths from the partitions' ``cfg_ack`` into the register unit, because the
top's ECO repairs setup only to a margin of 0.3 ns. The figures are those
of one placement, and the trial found the top's worst path moving by about
0.3 ns between seeds.

The worst SRAM read path is that of output buffer 1. With the lead as
timed, 0.391 ns, its clock-to-output of 5.491 ns with the late derate and a
capture setup of 0.330 ns, it keeps

    6.25 + 0.391 - 5.491 - 0.215 - 0.330 = 0.605 ns

which the timer rounds to +0.603 ns. The worst case of Section 5, a 0.4 ns
lead with the tables' 5.57 ns and a scan flop's 0.39 ns setup, keeps
0.197 ns (design review R32). The partition's read paths keep +0.655 to
+0.775 ns. The output buffers kept +0.037 and +0.122 ns on the 2.0 layouts
at 6.25 ns (run ``speed-1``).

The RTL freeze of release 3.0 is declared at commit 6c19157, the last RTL
change, after the retimed RTL (runs ``compare-2`` to ``compare-6``), BIST
entry (runs ``bistentry-1`` and ``bistentry-2``) and the first full pass at
6.25 ns (run ``closure-30``). The outline is fixed at 800.16 x 1,338.12 um
in the flow settings. Later RTL changes need a reason from a report, a
review or a failing test.

The release keeps the weaknesses below.

* The output buffers' SRAM leads lie partly below the aim of 0.6 ns, at
  0.476 to 0.636 ns, though inside the window of 0.44 to 0.76 ns. No cell
  at their clock pins kept the leads between 0.6 ns and the guard below
  0.76 ns (run ``closure-30``).
* The partition's setup margin is thin, +0.036 ns at the slow corner in the
  core reset's recovery at ``clock_enable`` (run ``signoff-30``).
* The top's static drop keeps 0.036 points to its share of 0.72% (run
  ``power-30``).
* After BIST entry the asynchronous clear of ``func_hold`` reaches clock
  gates, flops and SRAM inputs 5 to 6 ns after E, inside their setup
  windows at the next edge, and release 3.0 does not time it. Release 2.0
  has the same weakness (runs ``bistentry-2`` and ``scripts-8``). Release
  3.1 times the clear into every endpoint, fixes the endpoints whose
  consequence is not contained and lists the others (Section 16.2).
* The testbench of release 3.0 checks the stream handshakes 1.5625 ns
  after a core reset, which cannot hold in a run with delays, where the
  ports fall 4 to 7 ns after the pin (run ``bistentry-2``). The testbench
  of release 3.1 checks them from the datasheet's bound of 10 ns on
  (Section 16.4).

16 Release 3.1
==============

Release 3.0 is signed off by static timing and by zero-delay netlist
simulation. Its delays were simulated only in the bist and resets runs at
the slow corner. That trial left 139 timing check violations unjudged
(run ``classes-1``), at the late clear of BIST entry, at APB-side flops at
APB resets and at the test-mode reset releases, and the testbench failed
its own reset check there. A block is not handed to chip integration with unjudged
violations in its simulation with delays. Release 3.1 therefore adds
simulation of every run at both corners with the layout's delays to the
sign-off, and fixes what it finds at its cause. No target changes. The lock
keeps the limits of release 3.0 (6.25 ns, 633.6 MS/s and the outline two
rows above release 2.0) and no longer holds the testbench or its vectors.

The additions and fixes are listed below, each with its run.

.. table:: Work of release 3.1

   ========================================== ============================================ ==============
   Item                                       Content                                      Run
   ========================================== ============================================ ==============
   simulation with delays                     every testbench run, the scan shift and the  gls-1, gls-3
                                              scan capture at both corners, judged by
                                              classes, in ``make signoff``
   violation classes                          crossing, reset assertion, contained and     classes-1
                                              outside, with a self-test
   functional clear at BIST entry             timed flat with the derate into every        bistentry-3
                                              endpoint at both corners
   register unit at BIST entry                held in the cycle after E by a metal-only    eco-31
                                              ECO of the top, ID 0x4551_0301
   testbench                                  reset release rules of the interface         bench-32
                                              datasheet, test mode at the tester clock,
                                              reset check at the 10 ns bound
   harness                                    both reference edges together in test mode   gls-flood-1
   ========================================== ============================================ ==============

16.1 Simulation with delays
---------------------------

One flat SDF a corner is written as the flat timing run reads the design:
both final netlists, the top's SPEF and the partition's SPEF on each
instance. The slow corner gives maximum delays and the fast corner minimum
delays, without the 5% derate, which stays a margin of static timing. The
clear and preset arcs are annotated. The SRAM model's ``A_BIST_CLK`` path
gives read data after 1.0 ns, so each macro's ``A_BIST_CLK`` takes the
Liberty's ``A_CLK`` arcs to ``A_DOUT``, and read data arrives 5.30 ns after
the clock at the slow corner and 1.93 ns at the fast one, as the Liberty
gives it (run ``gls-3``).

The 12 testbench runs, the scan shift through every chain and the scan
capture are simulated at both corners, 28 runs, with timing checks on.
Each corner's run places its reference edges at that corner's own mean
clock arrival. An input is unknown from its minimum delay (0 ns) to its
maximum after the reference edge, so input hold is tested at the fast
corner and input setup at the slow one. An output must keep its value at
its edge and be stable from the end of its output budget, every control
output must be known after reset, and the scan runs must equal their
zero-delay results bit for bit.

The ports are compared with the RTL cycle for cycle up to the first cycle
in which the testbench's inputs differ from the RTL run's. APB accesses
cross to the core through synchronizers, so with delays an access can take
another number of cycles within the datasheet's bounds, and the bench then
follows another timeline. From there the run is judged by the testbench's
own checks, the output rule, the access bounds and the order of the output
transfers, and each divergence is recorded with its synchronizer.

Every timing check violation falls into one class.

* crossing: the first stage of a synchronizer of the crossing list that
  the sign-off's crossing check accepts, and a reset synchronizer taken as
  one unit, whose later stages' recovery and removal count where their D
  equals their reset value. These checks are held by instance.
* reset assertion: a setup or hold check on a data, scan-data or
  scan-enable pin of a flop whose clear is asserted across the whole
  window. Recovery, removal and clear width never fall into it.
* stimulus: the testbench drives an input against a rule of the interface
  datasheet or the test protocol. The testbench is corrected.
* design: every other case, fixed at its cause. It may stand as a listed
  weakness only where its consequence is contained, that is where every
  state that it can disturb is held in reset until the event ends, or is
  written again before it is read, and no port, APB response, BIST flag or
  kept state depends on it. Its base-layer fix is then given.

Every SRAM violation is a design case. The model's checks drive no
behaviour and do not see a late enable, so every SRAM's enable, write and
read pins are checked at each clock edge against the Liberty windows
without the model's conditions. The rules of the set are given in full in
the verification datasheet, Section 10.2.

``make gls`` runs the set at both corners side by side, and ``make
signoff`` runs it on the ECO databases. It fails on a violation outside its
class, a port or stability mismatch, an unknown control output, a BIST or
scan mismatch, an SRAM pin outside its window, a missing SDF or log and a
run that stops early. It was seen to fail on release 3.0 before its
corrections, on an SDF with one path's delay scaled beyond the period, on a
crossing list with one entry removed, on an input window widened past its
budget and on an SRAM enable moved into its window (runs ``gls-1`` and
``gls-3``).

16.2 BIST entry
---------------

At BIST entry (edge E, at which ``func_hold`` rises) the functional reset
synchronizer is cleared, and its tree clears 2,316 flops asynchronously.
Their clear-to-Q arcs change 6,878 endpoints: 410 SRAM pins, 1,003 clock
gate enables, 5,460 flop inputs and the five stream handshake ports. With
the derate, at the slow corner, the clear reaches the tree's flops 1.85 to
5.64 ns after E and the endpoints settle up to 10.20 ns after it, so 3,800
endpoints miss the setup of E+1 at 6.25 ns. At the fast corner the clear
reaches the flops 0.75 to 2.36 ns after E, in the clock's high phase, and
every endpoint settles (run ``bistentry-3``). Two corner simulations
without the derate cannot show that window, so BIST entry is judged by
static timing of the clear with the derate at both corners (``make
check-bist-clear``), each endpoint settling between the hold of E and the
setup of E+1.

Of the 3,800 endpoints, 3,719 fall into 14 groups whose consequence is
contained, each with its reason in ``tests/bist_clear_contained.txt``: a
flop held in the functional reset, unreset data under functional valid
flags, SRAM inputs whose memories BIST writes before it reads, clock gates
whose sinks hold only contained state, and ports already low from E. The
other 81 are the D inputs of the register unit's core side, which is on
the core reset. A coefficient access in ``CORE_RELEASE`` at E+1 samples
``cfg_ack`` while the clear pulls it low and can leave the access
unanswered on the APB bus, and a register read taken at E+1 loads busy
bits that are still changing. Both break the interface datasheet
(Sections 7 and 9), so they are fixed (Section 16.3).

The contained groups stand as base-layer weaknesses. Their fix stops every
partition clock that can sample the clear before it has settled. In each
partition the root gate's enable register takes ``(wake | activity |
bist_mode) & ~(bist_data & ~bist_mode)``, and the top drives ``bist_data``
high from E-1 to E+1, so that the partition's clock gives no edge at E+1
or E+2 and runs again from E+3. ``bist_data`` is low in function mode and
before the March, and the wrappers take it only with ``bist_mode``, which
rises at E+5. The top's own gates, merge buffers and ``read_done`` flops
need the same hold on their enables, which is a base-layer change of the
merge and the scheduler (run ``bistentry-3``).

16.3 Metal-only ECO
-------------------

Release 3.1 adds ``entry_settle``, a spare flop of the top on the core
reset that loads ``func_entry`` and so is high exactly in the cycle from E
to E+1. In that cycle the register unit takes no access and an access in
``CORE_RELEASE`` waits, so the unit decides at E+2, 12.5 ns after E, on
inputs that have settled at 10.20 ns. ``CORE_CFG`` and a coefficient
capture cannot occur in that cycle, because the BIST request aborts every
access that waits for a partition at E. An access that release 3.0
answers in the cycle after E is answered one core cycle later, within the
access bounds, and every other cycle of every port is that of release 3.0
(interface datasheet, Section 13).

The ECO is made as release 1.3 was. The RTL change stands as patches in
``eco/``, applied to a copy of the 3.0 sources, and a script on the routed
3.0 database rewires eight spare cells of the top's groups g12, g08 and
g03 on Metal1 to Metal4. The ECO has its own sign-off configuration with
the limits of release 3.0 and a ``[frozen]`` table, and ID reads
0x4551_0301. The partition keeps its 3.0 layout. The figures of the ECO
are listed below (run ``eco-31``).

.. table:: Release 3.1 ECO (run eco-31)

   ============================================ ==================================== ==================
   Check                                        Result                               Release 3.0
   ============================================ ==================================== ==================
   flat setup, slow corner                      +0.046 ns                            +0.287 ns
   flat hold, slow and fast corners             +0.097 and +0.027 ns                 +0.097 and +0.027
                                                                                     ns
   functional clear at BIST entry               passes, with the values of the       81 endpoints fail
                                                cycle from E to E+1
   ports of the 12 testbench runs               equal to release 3.0 at every edge
   accesses across BIST entry                   one core cycle later than 3.0 at
                                                the steps that 3.0 answers at E+1
   masks                                        Metal1 to Metal4 and Via1 to Via3
                                                changed, no other layer
   ============================================ ==================================== ==================

The flat setup margin falls on the path from ``entry_settle`` through a
spare multiplexer into the register read data. The values of ``CORE_CFG``
and ``cfg_req`` in the cycle after E rest on the RTL's abort at E and on
the assertions of the ECO's bench, which sweep BIST entry across one
coefficient access and 24 register reads.

16.4 Testbench rules
--------------------

The testbench follows the reset rules that the interface datasheet states
for release 3.1 (Sections 2, 2.1 and 11.1), and no other of its checks is
loosened (run ``bench-32``).

* In function mode each reset is released once a run at a phase that
  steps through its clock's period, at an odd 64th of the period after a
  falling edge, so that the reset synchronizers take an asynchronous
  release.
* In test mode the synchronizers are bypassed, and the tester releases a
  reset with both clocks stopped low for a tester period before and after
  it.
* Whatever the testbench does with ``test_mode`` high, it does at the
  tester clock of 50 ns in the delayed runs (``+test_mode_period_ns=50``),
  since no mode times test-mode logic at 6.25 ns.
* The check of the stream handshakes at a core reset starts 10 ns after
  the fall of ``core_rst_n``, the datasheet's bound.

Coverage and mutants equal those of release 3.0 at both levels: lines and
branches 99.6% and 99.6% at the top and 99.50% and 99.39% in the
partition, and mutants 28 of 30 and 19 of 20 at the top and 29 of 30 and
17 of 20 in the partition, with the same survivors. The reset check fails
on a copy whose core reset falls 12 ns late and passes at 8 ns.

16.5 Results
------------

The results of release 3.1 before its release run are listed below.

.. table:: Results of release 3.1

   ============================================ =============================================== ==============
   Figure                                       Result                                          Run
   ============================================ =============================================== ==============
   simulation with delays, 28 runs at both      28 of 28 pass, every violation in its class     gls-3
   corners, ECO top with the 3.0 partition
   crossing rows, registers run                 25 slow, 5 fast                                 gls-3
   reset assertion and contained rows           22 and 1 (resets), 4 and 26 (bist), slow only   gls-3
   contained SRAM pin breaches                  7, 5.6 to 5.8 ns after BIST entry, slow only    gls-3
   SRAM read data, FIR memory of u_chan0        5,304 ps slow and 1,935 ps fast, against        gls-3
                                                5.302 and 1.934 ns in the SDF
   release 3.0 in the same set                  24 of 28 pass, resets and bist fail at both     gls-1
                                                corners
   functional clear at BIST entry, 3.0          3,719 endpoints contained, 81 not contained     bistentry-3
   functional clear at BIST entry, ECO          passes at both corners                          eco-31
   flat setup of the ECO top, slow corner       +0.046 ns                                       eco-31
   testbench runs on the RTL and 3.0 netlists   12 of 12 pass, coverage and mutants as 3.0      bench-32
   ============================================ =============================================== ==============

The release run, which signs off both levels and the ECO and runs every
project script and the delayed set from a new clone, is recorded apart.

16.6 Weaknesses
---------------

Release 3.1 keeps the weaknesses of release 3.0 that Section 15.9 lists,
with the changes given there for the clear at BIST entry and the
testbench's reset check, and adds those below.

* The 14 contained groups of the functional clear at BIST entry, with the
  base-layer fix of Section 16.2.
* The scheduler's 512 unreset transit and channel data flops can see a
  setup violation at a core reset in mid-traffic. Only a valid flag on the
  functional reset lets them be read, so the case is contained
  (``tests/core_reset_contained.txt``, run ``gls-3``).
* The ECO top's flat setup margin at the slow corner is +0.046 ns (run
  ``eco-31``).
* The comparison with the RTL reads the bench's inputs at the netlist's
  reference edge and at the RTL's bench edge, so a reset released in the
  1.25 ns between them parts the runs at the release. In run ``gls-3`` the
  idle, registers, random and one_channel runs were therefore judged only
  after their parting, at both corners.
* No reset synchronizer recovery or removal arose in any run, so that part
  of the crossing class was shown on constructed reports only (run
  ``classes-1``).
* The bench's input changes outside their windows, in test mode and at
  APB resets in mid-access, are listed and not judged. The scan benches
  release their resets with the clock running, and the resets run lowers
  ``test_mode`` with both resets high and carries on, both against the
  test protocol. The capture runs use one pattern a clock domain.
* Some containment reasons rest on reading the RTL or the netlist, among
  them the masking of ``partition_wake`` and the valid flags that qualify
  unreset data (runs ``bistentry-3`` and ``eco-31``).
* The contained lists are not part of the hand-off, so a chip bench that
  runs BIST or a core reset with the SDF files must judge those messages
  by the verification datasheet.

17 Release 3.2
==============

As the block leaves BIST, ``bist_active`` falls with ``func_hold`` while the
functional reset synchronizer still holds CTRL, ERROR, RANGEn and DROPSn for
two core cycles. Releases 3.0 and 3.1 take a register write in those cycles,
end it OKAY and lose it, which breaks the rule that no port accepts a
transfer while the logic behind it is in reset. Release 3.2 is release 3.1
with ``entry_settle`` also high in those two cycles, so the register unit
takes no access then and carries it out once the registers are free. ID
reads 0x4551_0302. Release 3.1 was signed off and not released. No target
changes, and the partition keeps its 3.0 layout.

``entry_settle`` loads ``func_entry`` | ~(``func_reset_next`` |
``hold_next``), the first stage of the functional reset synchronizer and
the data input of ``func_hold``. The term reaches the register unit through
the flop that release 3.1 added, so no path into ``take`` becomes longer. A
refusal with PSLVERR in those cycles needed ~``bist_active``, whose nets
reach Metal5, and forms that gated ``take`` with ``func_hold`` or the
functional reset tree failed flat setup into ``u_regs.resp_data`` (run
``eco-32``).

An access that waits there is answered up to two core cycles later, so its
bound is 21 TC + 4 TA (interface datasheet, Section 7.1). The testbench run
``bist_exit`` writes CTRL and a RANGEn at each core cycle across the exit
(run ``bench-33``). The sign-off command's bench takes 12 runs at most, so
the project's own check runs it on the patched RTL, on a control with the
3.1 ``entry_settle`` and on the ECO netlist, and continuous integration
runs it on the RTL with the sign-off's lock, design and bench checks of the
3.2 configuration.
