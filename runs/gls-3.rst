.. ============================================================================
.. gls-3.rst
.. Delayed set on the release 3.1 ECO netlists
.. ============================================================================

============================================================
Run gls-3: the delayed set on the release 3.1 ECO netlists
============================================================

1 Result
========

The delayed set ran on the ECO top of release 3.1 (run ``eco-31``) with the
3.0 partition, the patched RTL and the patched testbench, which releases
its resets by the rules of run ``bench-32``. All 28 runs passed at both
corners, in 942 s with eight runs at a time::

   PASS gls: 28 runs at slow, fast in 942 s

Every timing check violation fell into its class. The registers run gave
25 crossing rows at the slow corner and 5 at the fast one. At the slow
corner the resets run gave 22 reset assertion rows and one contained row,
and the bist run 4 reset assertion rows, 26 contained rows and 7 contained
SRAM pin breaches, all in the two cycles after BIST entry or a core reset.
No run at the fast corner and no other run had a violation. No port, output
stability or unknown control output breach was found, the scan runs equal
their zero-delay results, and the BIST flags equal the RTL's in every run.

2 Cause and fix
===============

The set on release 3.0 failed in four runs (run ``gls-1``). Its causes
were corrected one at a time before this run:

* The bench's reset check, the test-mode releases with the clocks running
  and test mode at 6.25 ns are stimulus cases, corrected in the testbench
  (run ``bench-32``).
* The harness opened the ``scan_en`` window at the core reference edge
  while the bench's APB lag put the APB registers' edge inside it, which
  flooded the resets run (run ``gls-flood-1``).
* The late clear at BIST entry is a design case. Its 81 endpoints in the
  register unit's core side that are not contained are fixed by the ECO,
  and the other endpoints stand as contained weaknesses (runs
  ``bistentry-3`` and ``eco-31``).
* The scheduler's unreset data flops at a core reset in mid-traffic are a
  design case whose consequence is contained, listed in
  ``tests/core_reset_contained.txt``.

The intermediate set ``gls-2`` ran on the 3.0 netlists with the corrected
testbench, before the harness fix. 25 of its 28 runs passed in 1,155 s.
The resets run flooded at both corners from 110.3 us (83,131 and 64,307
violations), and the slow bist run kept 20 rows outside before the
contained list was read with the simulator's instance names. Judged again
with those names, the bist run kept one row outside, the scheduler's
``g_channel[0].channel_data[9]`` at its last core reset, which the core
reset list of release 3.1 now takes. Its fast bist run passed.

3 Inputs and commands
=====================

``ECO31`` stands for the view variables set to the ECO top's final netlist
and corner SPEF files and to the 3.0 partition's, with ``GLS_SPEF_RULES``
empty. The design and bench are the patched copies that ``make eco-src``
writes. The set ran as follows::

   make gls ECO31 CHECK_BUILD=build/gls3 GLS_JOBS=8 GLS_DESIGN=designs/urial_eq_eco.json \
       GLS_BENCH=build/eco/src/tb/urial_eq_tb.sv \
       GLS_CONTAINED="tests/bist_entry_contained_eco.txt tests/core_reset_contained.txt"

These are the settings that ``make check-scripts-eco`` gives the set,
except for the number of runs at a time. The reference edges lay 1.25 ns
after the bench's edges in function mode and 10 ns after them at the
50 ns tester clock, where the APB pin's delay lost the bench's 3.1 ns APB
lag. The capture runs used one pattern a clock domain.

4 Counts
========

The runs with a violation are listed below by corner and class. Every
other run and corner had no violation, no port breach and no SRAM pin
breach.

.. table:: Runs of gls-3 with violations

   ========= ====== ======= ========== ======== ========= ========= ======= ===========
   Run       Corner Verdict Violations Crossing Reset     Contained Outside SRAM pin
                                                assertion                   breaches
                                                                            (contained)
   ========= ====== ======= ========== ======== ========= ========= ======= ===========
   registers slow   PASS    25         25       0         0         0       0
   registers fast   PASS    5          5        0         0         0       0
   resets    slow   PASS    23         0        22        1         0       0
   bist      slow   PASS    30         0        4         26        0       0 (7)
   ========= ====== ======= ========== ======== ========= ========= ======= ===========

The crossing rows are setup checks at the first stages of ``u_ack_sync``
(10), ``u_busy_sync`` (8) and ``u_req_sync`` (7) at the slow corner, and of
``u_req_sync`` (4) and ``u_ack_sync`` (1) at the fast one. Of the resets
run's reset assertion rows, four lie at its mid-traffic core reset
(35.15 us) and 18 at six APB-side flops at each of three APB resets (87.79,
94.79 and 102.05 us). One of them is the second stage of
``u_regs.u_active_sync``, with its clear low over the whole window::

   87793990  u_regs.u_active_sync.second_stage$_DFF_PP0_  sg13g2_sdfrbpq_1  $setup  87794348  87793990  377  19

Its contained row is the scheduler's ``g_channel[0].channel_data[9]`` at
35.15 us.

In the bist run E falls at 32,766.875 ns. Its 25 rows at BIST entry lie
5.25 to 6.00 ns after E: seven clock gates of ``u_chan3``, eight flops
(``near_valid`` of two merge channels, four unpacker registers,
``u_chan1``'s ``read_done`` and ``m_axis_tdata[49]``) and ten setup
messages of the SRAM model. Each is named by the contained list that
``check-bist-clear`` wrote on the ECO databases. The seven SRAM pin
breaches lie 5.64 to 5.76 ns after E, as these two::

   sram 32772532 urial_eq_tb.dut.u_netlist.u_chan0.u_unpacker.u_sram.g_macro.u_macro A_MEN setup fall window 596 margin -470
   sram 32772613 urial_eq_tb.dut.u_netlist.u_chan1.u_correction.u_sram.g_macro.u_macro A_REN hold fall window 330 margin -239

The other five rows lie at the run's last core reset (107.77 us): four
reset assertion rows and the contained ``channel_data[9]``.

No ``$recovery``, ``$removal`` or ``$width`` row arose in any run, so the
reset synchronizer part of the crossing class met no real row.

5 Divergences
=============

The runs whose inputs or outputs parted from the RTL run are listed below.
The other runs (``latency``, ``backpressure``, ``bist``,
``whole_segments``, ``vectors`` and ``range``, and ``workload`` at the fast
corner) were compared cycle for cycle to their end.

.. table:: Partings and divergences of gls-3

   ============ ====== ========================= ============================= ============================= =========
   Run          Corner First difference          Recorded cause                Synchronizer stage that moved Cycles
                                                                                                             compared
                                                                                                             (core,
                                                                                                             APB)
   ============ ====== ========================= ============================= ============================= =========
   workload     slow   outputs at 140.625 ns     ``apb_rst_n`` release         ``u_func_reset_sync.second``, 5, 3
                       (core cycle 22,                                         bench edge 128.125 ns in the
                       ``s_axis_tready``),                                     RTL, 134.375 ns in the
                       inputs at 209.375 ns                                    netlist
   one_channel  both   inputs at 93.100 ns (APB  ``apb_rst_n`` release         none                          0, 0
                       cycle 4)
   idle         both   inputs at 90.625 ns (core ``core_rst_n`` release        none                          0, 0
                       cycle 14)
   registers    both   inputs at 90.625 ns       ``core_rst_n`` release        none                          0, 0
   random       both   inputs at 90.625 ns       ``core_rst_n`` release        none                          0, 0
   resets       both   inputs at 85,928.125 ns   APB write of 04c              ``u_regs.u_ack_sync.first``,  13,664,
                       (core cycle 13,748)                                     bench edge 85,913.1 ns in the 4,276
                                                                               RTL, 85,933.1 ns in the
                                                                               netlist
   ============ ====== ========================= ============================= ============================= =========

The slow workload run and the resets runs are true divergences. In the
slow workload run the functional reset synchronizer took the swept release
one edge later than the RTL, so ``s_axis_tready`` rose a cycle later and
the bench followed. In the resets run the acknowledge of a core register
write crossed to the APB side one APB cycle later. Both then passed their
bench, the stability rule and the access bounds.

The partings at the reset releases of ``one_channel``, ``idle``,
``registers`` and ``random`` are made by the comparison, not by the design.
The netlist trace reads the bench's inputs at each reference edge, 1.25 ns
after the bench's edge, and the RTL trace at the bench's edge. These runs
release a reset in the 1.25 ns between the two, for example ``idle``'s
``core_rst_n`` at 41/64 of the period after a falling edge, 0.879 ns after
the rising edge, so the two traces disagree on that input at that line. By
the phases of run ``bench-32`` this holds for the core releases of
``idle``, ``registers`` and ``random`` and the APB release of
``one_channel``, and for no other run. These eight runs were judged after
the parting alone. The order check still judged every channel of
``one_channel``, ``idle`` and ``random``, whose accepted input beats equal
the RTL's, and found all transfers equal.

The recorded cause of the slow workload divergence is the APB reset's
release window, because the core release's window ends four core cycles
after the pin and the functional reset, two stages later, moved after it.
The moved stage is named correctly.

The order check was not judged for the channels of the slow workload run,
the registers runs and the resets runs, since their accepted input beats
differ from the RTL's after the parting.

6 SRAM read data and pin margins
================================

The SRAM read data times at u_chan0's FIR memory, measured from the clock
pin to the first change of ``A_DOUT`` after a read, are given below beside
the SDF arc that the router writes from the macro's Liberty for bit 0
rising. The model's own ``A_BIST_CLK`` path would give 1.0 ns.

.. table:: Read data of u_chan0's FIR memory (bist run)

   ====== ========= ===================== ==================
   Corner Simulated SDF A_CLK to A_DOUT   Model's A_BIST_CLK
                    (Liberty)             path
   ====== ========= ===================== ==================
   slow   5,304 ps  5.302 ns              1.0 ns
   fast   1,935 ps  1.934 ns              1.0 ns
   ====== ========= ===================== ==================

Over all runs the first read of each run took 5,061 to 5,308 ps at the slow
corner and 1,857 to 1,936 ps at the fast one, by memory and bit. The SDF
of each corner gives ``A_BIST_CLK`` the ``A_CLK`` arcs on all 704 DOUT bits
of the 14 SRAMs.

The least SRAM pin margins outside the contained breaches are listed below.
``A_BIST_EN`` has no window in the Liberty and is held to its macro's
widest enable window.

.. table:: Least SRAM pin margins of gls-3, outside the contained breaches

   ====== ======= =================================================== ======= =====================================
   Corner Setup   Pin                                                 Hold    Pin
   ====== ======= =================================================== ======= =====================================
   slow   663 ps  ``A_MEN`` of output buffer 0 (resets)               464 ps  ``A_BIST_EN`` of output buffer 0
   fast   599 ps  ``A_MEN`` of output buffer 0                        156 ps  ``A_BIST_EN`` of output buffer 0
   ====== ======= =================================================== ======= =====================================

7 Bad inputs
============

The set was seen to fail on the inputs below. ``FINAL30`` stands for the
view variables of the 3.0 finals, as in run ``gls-1``, and ``SLOW_SDF`` for
the slow-corner SDF that the set wrote on them. Runs 2 to 5 used the 3.0
testbench and the classifier of run ``classes-1``, on whose ``bist`` run the
unchanged netlist already fails by the bench's reset check, 22 design rows
and 7 SRAM pin breaches at the slow corner and the reset check alone at
the fast one. Each bad input adds the faults given in the last column.

.. table:: Bad inputs of the delayed set

   === ========================================= ============================================= ================================================
   No. Input                                     Command                                       Failure
   === ========================================= ============================================= ================================================
   1   release 3.0 before its corrections        ``make gls FINAL30`` with the 3.0 bench       4 of 28 runs fail, a class in each (run
                                                                                               ``gls-1``)
   2   ``s_axis_tvalid``'s window widened to     ``make gls FINAL30 GLS_TESTS=bist             bist fast: the bench stops at 12 errors from
       6.0 ns, past its 2.9 ns budget            GLS_CORNERS=fast GLS_SCAN=0                   718 ns, ``s_axis_tready`` unknown at core cycle
                                                 GLS_WIDEN=s_axis_tvalid=6.0``                 21 and ``apb_pready`` at APB cycle 20, 46,537
                                                                                               SRAM pin breaches, BIST flags unlike the RTL's
   3   the path of ``input137``                  ``gls_damage.py --sdf SLOW_SDF --instance     bist slow: ``m_axis_tvalid`` and
       (``s_axis_tvalid``'s input buffer)        input137 --scale 80``, then ``make gls        ``m_axis_tdata`` differ from the RTL outside any
       scaled by 80, beyond the period           FINAL30 GLS_TESTS=bist GLS_CORNERS=slow       crossing at core cycle 4,788, no output
                                                 GLS_SCAN=0 GLS_SDF=slow=FILE``                transfer against 278, 230, 214 and 226, traffic
                                                                                               not drained
   4   2.6 ns added on the wire into             ``gls_damage.py --sdf SLOW_SDF --pin PIN      bist slow: 14 SRAM pin breaches against 7, the
       ``A_MEN`` of u_chan0's FIR memory,        --add 2.6``, then as in 3                     new ones at that pin (setup fall window 565 ps,
       into its setup window                                                                   margin -171 ps) at 29.67 us and after
   5   ``output259`` (``m_axis_tvalid``'s        ``gls_damage.py --sdf SLOW_SDF --instance     bist slow: 206 port breaches, such as
       output buffer) scaled by 12, past its     output259 --scale 12``, then as in 3          ``m_axis_tvalid`` changed 2,984 ps after its
       budget                                                                                  edge where the budget ends at 2,650 ps
   6   crossing list without                     ``make gls ECO31 GLS_TESTS=registers          registers slow: ``u_ack_sync``'s first stage
       ``u_regs.u_ack_sync``                     GLS_CORNERS=slow GLS_SCAN=0                   setup rows outside their class, its notifier
                                                 GLS_CROSSINGS=FILE`` with the derived list    makes ``apb_pready`` and ``apb_pslverr`` unknown
                                                 less that line                                at APB cycle 1,488, and the bench stops at 12
                                                                                               errors (122 rows outside, 18,732 SRAM pin
                                                                                               breaches)
   === ========================================= ============================================= ================================================

PIN is ``u_chan0/u_fir\.u_sram\.g_macro\.u_macro/A_MEN``, as the SDF
writes it, and FILE the damaged SDF or the shortened crossing list. Bad
inputs 2 to 6 each ran one bench run, without the scan runs.

With 5.6 and 5.9 ns added in place of 2.6 ns in input 4, the enable fell
after the next edge and the run failed on unknown output data
(``m_axis_tdata differ from the RTL outside any crossing`` and 12 bench
errors) with no pin breach, so 2.6 ns was kept as the case that lands
inside the window.

8 Not checked
=============

* The capture runs use one pattern a clock domain, where ``make
  check-capture`` uses 32 without delays.
* The bench's input changes outside their windows are counted as late and
  not judged. In the resets run they are the stream and APB inputs in test
  mode (from 108.73 us, for example 4,443 changes of ``s_axis_tdata``) and
  ``apb_psel`` and ``apb_penable`` at the APB resets in mid-access (1,202
  changes from 72.15 us), and in the capture runs the protocol's steps with
  the clocks stopped.
* The scan benches release their resets with the clock running, which the
  test protocol does not allow.
* No reset synchronizer recovery or removal arose in any run, so that part
  of the crossing class was shown on constructed reports only (run
  ``classes-1``).
* The resets run lowers ``test_mode`` with both resets high and carries on,
  which the test protocol (interface datasheet, Section 11.1) does not
  allow. It produced no violation.
* Some containment reasons rest on reading the RTL or the netlist, not on
  the simulation: the masking of ``partition_wake`` and the valid flags
  that qualify the unreset data of the scheduler, the merge and the
  partitions (runs ``bistentry-3`` and ``eco-31``).
* ``make test-gls-classes`` was last run in full before the contained lists
  were added (run ``classes-1``). Its constructed cases passed outside
  make afterwards, 31 of 32, the last one needing the simulator.
* In eight runs the cycle comparison stopped at the reset release, by the
  sampling of Section 5, so the ports of those runs were compared with the
  RTL only through the bench's checks, the stability rule and the order
  check.
* The ECO top's own sign-off is not recorded in run ``eco-31``.
