.. ============================================================================
.. bistentry-1.rst
.. Stream handshakes at BIST entry, timed flat and simulated
.. ============================================================================

===========================================================================
Run bistentry-1: the stream handshakes at BIST entry, flat and with delays
===========================================================================

1 Result
========

At BIST entry (edge E, at which ``u_mbist.func_hold`` rises) the retimed RTL
clears ``u_scheduler.input_ready``, ``u_merge.m_axis_tvalid``,
``m_axis_tlast`` and ``m_axis_tdest`` through their D inputs from the
condition that sets ``func_hold`` (design review R28). On the first final
databases of release 3.0 every one of these paths is timed and met, and a
second set written a quarter of an hour later gives the same verdicts
(Section 5.1). The setup
from the condition's flops into the five port flops keeps at least +2.034 ns
at the slow corner, and the ports leave their flops 1.023 ns
(``s_axis_tready``) and at most 1.448 ns (``m_axis_tdest[0]``) after E, within
budgets of 3.135 and 2.435 ns. ``make check-bist-entry`` passes at both
corners.

In the bench's ``bist`` and ``resets`` runs on the same netlists with slow
corner delays, every BIST entry matches the RTL at the budget samples, and no
port moves after its budget sample in any cycle of either run. ``make
gatesim-bist-entry`` still fails on release 3.0, for two causes that have
nothing to do with BIST entry. The bench expects the ports low 1.5625 ns after
it pulls ``core_rst_n`` low, and the reset reaches them 6.672 to 8.108 ns
after the pin at the slow corner. In the ``resets`` run the bench's own timing
parts from the RTL's at cycle 17,611, after its APB accesses have crossed the
clock domains in other cycle counts than in RTL. Section 7 gives both.

Both checks fail on the release 2.0 final databases. Flat, no path leads from
the entry condition into any port flop. The asynchronous clear's path brings
``s_axis_tready`` down 1.528 ns after its budget and ``m_axis_tvalid``
2.424 ns after its budget at the slow corner. With delays, the bench's
``bist`` run shows ``s_axis_tready`` and ``m_axis_tvalid`` still high at the
budget samples of the cycle that starts at E, where the RTL has them low.

2 Checks
========

2.1 Flat timing
---------------

``make check-bist-entry`` runs ``scripts/bist_entry_timing.tcl`` in one flat
session a corner, like the flat timing check. The session reads both final
netlists, the mode ``func`` of ``constraints/urial_eq.sdc`` with propagated
clocks, and the corner's SPEF of the top and of the partition under each of
its four instances. It then reports three groups of paths, named by make
variables.

.. table:: Paths of the flat timing check

   ========================= ================================================= =========
   Group                     Paths                                             Judged
   ========================= ================================================= =========
   setup into the flops      from ``u_mbist.state[*]`` and                     slack >= 0
                             ``u_mbist_sync.second_stage`` into the D pin of
                             each port flop
   flop to port              from each port flop's clock to its port, as       slack >= 0,
                             arrival after E against the budget                budget as given
   clear to port             from ``u_mbist.func_hold`` through each port      no
                             flop's ``RESET_B`` to its port, with the clear
                             arcs enabled
   reset to port             from ``core_rst_n`` through the same clears       no
   ========================= ================================================= =========

E is taken as the clock arrival at the reference register that the port
budgets use (``at_mean_arrival`` in the constraints), read off the capture
side of each path. The output delays already encode the budgets. Every
reported path gives 6.250 - 0.215 - 2.900 = 3.135 ns for ``s_axis_tready``
and 6.250 - 0.215 - 3.600 = 2.435 ns for the output stream, after that
arrival, at both corners and in both releases. The check reads this figure
off each path and fails where it differs from the budget given with the port
by more than 1 ps. A missing register, a missing path or a session that
stopped fails the check.

2.2 Runs with delays
--------------------

``make gatesim-bist-entry`` writes an SDF of the flat design at the slow
corner (``scripts/flat_sdf.tcl``). The session reads the same views with the
slow SPEFs in mode ``merged``, so that no arc is cut by a case value, removes
the derates, enables the clear-to-Q arcs and computes every unused arc, which
would otherwise be written as zero. It also writes the mean clock arrival at
the registers of each clock. The partition's netlist stands four times in the
design, and its instances get their own delays.

The port budgets count from the mean clock arrival at the registers, while
the bench drives and samples the pins on its own clock edges. The netlist
therefore runs under ``tests/aligned_clocks.sv``, a top named ``urial_eq``
that delays each clock pin by its period less that mean arrival, so that the
registers see the bench's edges. Without it, the bench samples the outputs
2.283 ns closer to the launch than the budgets allow (Section 5).

``tests/budget_trace.sv`` is bound to ``urial_eq`` in both runs. After every
rising core edge it samples the output stream at 2.435 ns and
``s_axis_tready`` at 3.135 ns, and again just before the next edge. The
RTL run of the same bench run, without delays, gives the reference. A run
passes only if all of the following hold.

* Both bench runs end with ``BENCH PASS``, both traces are complete and
  equally long.
* The budget samples are equal cycle by cycle, for as long as the bench's
  inputs ``core_rst_n`` and ``mbist_en`` are equal on both sides.
* In no cycle of the netlist run does a port move between its budget sample
  and the next edge, except for cycles in which ``core_rst_n`` is low.
* At every BIST request the netlist's ports are low from the RTL's cycle on
  (two cycles after the request is sampled) while the request lasts.

Differences are sorted by cause: within a cycle of a ``core_rst_n`` fall (or
the first two cycles), within four cycles of a BIST request, or other. Timing
check violations of the cell models are listed and not judged.

3 Inputs and commands
=====================

Release 3.0 was read from the first final databases of the main build of the
grade (``/var/cache/urial-eq/build30``, written at 09:56 on 2026-12-21 from the
RTL of 6c19157), copied into ``build/final30`` before the runs. Release 2.0
was read from its release build, ``/var/cache/urial-eq/release20-build``.
Neither folder was written to.

.. table:: Netlists of release 3.0

   ====================== ================================
   File                   MD5
   ====================== ================================
   urial_eq.v             b63a158235f5b7f13e3aba09b94bf792
   urial_eq_slow.spef     bb9acba9bc7893a7290bbbff546b8f02
   urial_eq_fast.spef     8837bac69d2247cb7e0f0f1d1d27caf4
   eq_channel.v           a72e976f78bf061d76a9b9930df9477c
   eq_channel_slow.spef   6b63731adf0f7aa559dded50e8cab324
   eq_channel_fast.spef   2d83c9429742c2639ecff5f3456cb25d
   ====================== ================================

Every command ran at the default four threads. ``FINAL`` stands for the
six view variables of one release, for example for 3.0::

   ENTRY_TOP_NETLIST=build/final30/urial_eq.v ENTRY_CHANNEL_NETLIST=build/final30/eq_channel.v
   ENTRY_TOP_SLOW_SPEF=build/final30/urial_eq_slow.spef ENTRY_TOP_FAST_SPEF=build/final30/urial_eq_fast.spef
   ENTRY_CHANNEL_SLOW_SPEF=build/final30/eq_channel_slow.spef
   ENTRY_CHANNEL_FAST_SPEF=build/final30/eq_channel_fast.spef ENTRY_SPEF_RULES=

The runs were these::

   make check-bist-entry FINAL(3.0) CHECK_BUILD=build/release30
   make gatesim-bist-entry FINAL(3.0) CHECK_BUILD=build/release30
   make gatesim-bist-entry FINAL(3.0) CHECK_BUILD=build/release30_unaligned ENTRY_TESTS=bist ENTRY_UNALIGNED=1
   make check-bist-entry FINAL(2.0) CHECK_BUILD=build/release20
   make check-bist-entry FINAL(2.0) CHECK_BUILD=build/release20_active \
       "ENTRY_PORTS=s_axis_tready=u_scheduler.active=3.135 m_axis_tvalid=u_merge.m_axis_tvalid=2.435
        m_axis_tlast=u_merge.m_axis_tlast=2.435 m_axis_tdest[0]=u_merge.m_axis_tdest[0]=2.435
        m_axis_tdest[1]=u_merge.m_axis_tdest[1]=2.435"
   make gatesim-bist-entry FINAL(2.0) CHECK_BUILD=build/release20

The flat check takes about 7 s for both corners. The runs with delays take
about 1 minute 50 s, the SDF (84 MB) and four simulations included. The SDF
was annotated in full, to 106,493 cells of 106,493 in release 3.0 and 104,714
in release 2.0.

4 Flat timing of release 3.0
============================

The setup slacks from the entry condition into the port flops are listed
below. The worst path starts at ``u_mbist.state[1]`` at both corners.

.. table:: Setup into the port flops, release 3.0 (ns)

   ============================ ======== ========
   Flop                         Slow     Fast
   ============================ ======== ========
   ``u_scheduler.input_ready``  +3.607   +5.075
   ``u_merge.m_axis_tvalid``    +2.175   +4.449
   ``u_merge.m_axis_tlast``     +2.034   +4.399
   ``u_merge.m_axis_tdest[0]``  +2.111   +4.436
   ``u_merge.m_axis_tdest[1]``  +2.119   +4.439
   ============================ ======== ========

The paths from each flop to its port are listed below, as arrival after E
against the budget. E is 2.059 ns after the clock pin at the slow corner and
0.828 ns at the fast corner, and the credit for common clock path is 0.044
and 0.019 ns.

.. table:: Port flop to port, release 3.0 (ns)

   =================== ======== ======== ======== ======== ========
   Port                Budget   Slow     Slack    Fast     Slack
   =================== ======== ======== ======== ======== ========
   ``s_axis_tready``   3.135    1.023    +2.156   0.496    +2.659
   ``m_axis_tvalid``   2.435    1.348    +1.131   0.635    +1.819
   ``m_axis_tlast``    2.435    1.220    +1.259   0.579    +1.876
   ``m_axis_tdest[0]`` 2.435    1.448    +1.031   0.648    +1.806
   ``m_axis_tdest[1]`` 2.435    1.222    +1.257   0.583    +1.872
   =================== ======== ======== ======== ======== ========

::

   Startpoint: u_scheduler.input_ready$_DFF_PP0_
   Endpoint: s_axis_tready (output port clocked by core_clk)
      2.3439    2.3439   clock network delay (propagated)
      0.5107    2.8546 ^ u_scheduler.input_ready$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
      0.2263    3.0809 ^ output262/X (sg13g2_buf_1)
                3.0816   data arrival time
      2.0590    8.3090   clock network delay (propagated)
     -0.2150    8.0940   clock uncertainty
      0.0438    8.1378   clock reconvergence pessimism
     -2.9000    5.2378   output external delay
                2.1562   slack (MET)

   PASS bist entry timing: every port flop is set up from the entry condition and reaches its port within
   its budget at both corners

The asynchronous clear still reaches the ports late, after the synchronous
clear has brought them down. At the slow corner ``func_hold``'s clear arrives
at ``s_axis_tready`` 4.056 ns after E and at the output stream 5.285 to
5.492 ns after E. The core reset pin reaches the ports 6.672 to 8.108 ns after
it falls (2.651 to 3.350 ns at the fast corner).

5 Runs with delays on release 3.0
=================================

The mean clock arrival at the registers was 2.283 ns for ``core_clk`` and
0.958 ns for ``apb_clk``, so the clock pins were delayed by 3.967 and
19.042 ns. The two runs gave the results below.

.. table:: Runs with delays, release 3.0

   ==================================== ======================= =======================
   Item                                 bist                    resets
   ==================================== ======================= =======================
   bench, RTL and netlist               PASS, FAIL (1 error)    PASS, FAIL (4 errors)
   cycles, RTL and netlist              17,219 and 17,219       33,119 and 32,966
   cycles compared                      17,219                  17,611 (inputs part)
   differing at reset assertion         3                       3
   differing at BIST entry              0                       0
   other differences                    0                       0
   ports moving after a budget sample   0                       0
   BIST requests, ports low as RTL      1 of 1                  1 of 1
   timing check violations (not judged) 22                      305
   ==================================== ======================= =======================

The cycles around BIST entry in the ``bist`` run are listed below. Each line
holds the cycle, its start in ps, ``core_rst_n`` and ``mbist_en`` before the
edge, the budget samples (``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``m_axis_tdest``) and the samples just before the next
edge. The request is sampled at cycle 5,237 and E starts cycle 5,239. RTL
and netlist lines are equal.

::

   5237 32734375 11 11001 11001
   5238 32740625 11 11010 11010
   5239 32746875 11 00000 00000
   5240 32753125 11 00000 00000

The differences at reset assertion are the first cycle, where the netlist's
output stream is still unknown, and the two cycles of each tested
``core_rst_n`` fall, where the RTL clears the ports at once and the netlist
about 7 ns later. The bench's failures are its ports check a quarter period
after it pulls ``core_rst_n`` low, for example
``ERROR at 107189.063 ns (test bist): s_axis_tready high while the core is held``.
The March SS run itself passed on the netlist with delays (``mbist_done after
5647 core cycles``, ``mbist_fail`` low, ``BIST_FAIL`` read 0).

21 of the 22 timing check violations of the ``bist`` run fall between 5.0
and 6.1 ns after E, at four clock gates and three valid flops of
``u_chan3``, six unpacker and FIR flops of ``u_chan1`` and ``u_chan2``, two
merge flops and the unpacker SRAMs of ``u_chan2`` and ``u_chan3`` (setup,
short by up to 0.345 ns). There ``func_hold``'s asynchronous clear changes the other
functional flops late in the first held cycle, inside the setup window of
the next edge. The default flat timing leaves clear-to-Q arcs out and does
not see these paths.

With the clock pins left undelayed (``ENTRY_UNALIGNED=1``) the ``bist`` run
differs from the RTL in 1,054 cycles, 1,048 of them away from any reset or
BIST request, and 1,051 cycles have a port moving after its budget sample.
The outputs then count from the clock at the pin, 2.283 ns ahead of the
registers, as shown here for cycle 4,787::

   netlist cycle 4787 at 29921.875 ns moves after a budget: s_axis_tready 1, m_axis_tvalid 0, ...;
   settled s_axis_tready 1, m_axis_tvalid 1, ...

5.1 A second set of 3.0 databases
---------------------------------

The main build wrote new final databases of both levels at 10:11, after the
runs above. They were copied into ``build/final30b`` (``urial_eq.v``
7645072ad78e9059f8ec787c84d47249, ``eq_channel.v``
206cbf0b7054ed8a89d6d7a3ff2d13cb) and both checks were run on them again with
the same commands. The key figures of both sets are listed below.

.. table:: Both sets of 3.0 final databases, slow corner unless marked

   =========================================== ================= =================
   Item                                        09:56 set         10:11 set
   =========================================== ================= =================
   worst setup from the entry condition        +2.034 ns         +0.524 ns
   ``s_axis_tready`` after E (budget 3.135)    1.023 ns          1.052 ns
   worst output stream after E (budget 2.435)  1.448 ns          1.508 ns
   worst port slack, fast corner               +1.806 ns         +1.804 ns
   ``make check-bist-entry``                   PASS              PASS
   core clock mean arrival in the SDF          2.283 ns          3.341 ns
   BIST entry with delays, bist and resets     as the RTL        as the RTL
   ports moving after a budget sample          0                 0
   differences at reset assertion              3 and 3           3 and 3
   bench errors with delays, bist and resets   1 and 4           1 and 4
   ``resets`` inputs part at cycle             17,611            17,611
   ``make gatesim-bist-entry``                 FAIL              FAIL
   =========================================== ================= =================

6 Release 2.0 as the bad input
==============================

On the release 2.0 databases the flat check fails at both corners. With the
default port list ``u_scheduler.input_ready`` does not exist, and no path
leads from the entry condition into ``m_axis_tvalid``, ``m_axis_tlast`` or
``m_axis_tdest``::

   slow: no flop register u_scheduler.input_ready
   slow: no path from the entry condition into u_merge.m_axis_tvalid
   ...
   FAIL bist entry timing

Named with 2.0's ready flop ``u_scheduler.active``, the check still finds no
path from the entry condition into any of the five flops and fails. The
flops' own paths to their ports meet the budgets (``s_axis_tready`` +1.728,
``m_axis_tvalid`` +1.056 ns at the slow corner), so the late fall is the
clear's. The clear's figures are listed below.

.. table:: Clear path from func_hold to each port, arrival after E (ns)

   =================== ======== ================ ================ ================
   Port                Budget   2.0 slow         2.0 fast         3.0 slow
   =================== ======== ================ ================ ================
   ``s_axis_tready``   3.135    4.663 (+1.528)   1.863            4.056, already low
   ``m_axis_tvalid``   2.435    4.859 (+2.424)   2.008            5.380, already low
   ``m_axis_tlast``    2.435    5.315 (+2.880)   2.207            5.319, already low
   ``m_axis_tdest[0]`` 2.435    4.847 (+2.412)   2.021            5.492, already low
   ``m_axis_tdest[1]`` 2.435    4.848 (+2.413)   2.018            5.285, already low
   =================== ======== ================ ================ ================

These are late by 1.5 to 2.9 ns at the slow corner, slightly more for the
output stream than the 1.5 to 2 ns that design review R28 estimated from
recovery slacks. The core reset pin reaches 2.0's ports 7.238 to 7.889 ns
after it falls.

The runs with delays fail on 2.0 as well. In the ``bist`` run the only
difference outside reset assertion is cycle 5,239, which starts at E::

   cycle 5239 at 32746.875 ns (bist): RTL s_axis_tready 0, m_axis_tvalid 0, m_axis_tlast 0, m_axis_tdest[1] 0,
   m_axis_tdest[0] 0; netlist s_axis_tready 1, m_axis_tvalid 1, m_axis_tlast 0, m_axis_tdest[1] 0, m_axis_tdest[0] 0
   netlist cycle 5239 at 32746.875 ns moves after a budget: s_axis_tready 1, m_axis_tvalid 1, ...;
   settled s_axis_tready 0, m_axis_tvalid 0, ...
   BIST request at netlist cycle 5237: cycle 5239 has s_axis_tready 1, m_axis_tvalid 1, ... at the budgets,
   where the RTL holds all low from 2 cycles after the request

The ``resets`` run shows the same late fall at its BIST request (cycle
26,850) and parts from the RTL at the same cycle 17,611 as release 3.0. Both
2.0 runs also fail their ID read, since the bench expects 0x4551_0300.

.. table:: Before and after, slow corner

   ====================================== ======================== ==========================
   Item                                   Release 2.0              Release 3.0
   ====================================== ======================== ==========================
   path from the entry condition          none                     +2.034 ns worst setup
   ``s_axis_tready`` low after E          4.663 ns (clear)         1.023 ns (flop), 3.135 budget
   ``m_axis_tvalid`` low after E          4.859 ns (clear)         1.348 ns (flop), 2.435 budget
   budget samples at E, with delays       ready and valid high     all low, as the RTL
   ``make check-bist-entry``              FAIL                     PASS
   ``make gatesim-bist-entry``            FAIL (BIST entry, reset  FAIL (reset assertion,
                                          assertion, ID, bench)    bench's timeline)
   ====================================== ======================== ==========================

7 What failed or was not checked
================================

``make gatesim-bist-entry`` fails on release 3.0. Its BIST entry items pass,
and two items outside R28 fail.

* Reset assertion. The bench checks ``s_axis_tready`` and ``m_axis_tvalid``
  a quarter period (1.5625 ns) after it pulls ``core_rst_n`` low on a falling
  edge, and RTL clears them at once. In the netlist the pin goes through
  both reset synchronizers' clears and the functional reset tree, 6.672 ns to
  ``s_axis_tready`` and 7.996 ns to ``m_axis_tvalid`` at the slow corner, so
  every run with delays that pulls the reset while a port is high fails the
  bench, in release 2.0 as in 3.0. The interface datasheet states that the
  ports are low while the core is in reset, and gives no time from the pin.
  A bound in the datasheet, or a faster way from the pin to the port flops,
  is a decision for the grade, and the check has no allowance for it.
* The bench's timeline in ``resets``. The bench reaches the core reset
  that follows its APB reset sweep 54 cycles (337.5 ns) later on the netlist,
  because its accesses cross the two clock domains in other cycle counts
  with delays (the run's longest core register access takes 240 ns, 220 ns
  in RTL), so the traces cannot be compared cycle by cycle from cycle
  17,611 on. Release 2.0 parts at the same cycle. The check says so and fails. The last 15,508 RTL
  cycles of that run were compared only by the rules that need no alignment
  (no port moves after its budget, BIST entry as the RTL).

The asynchronous clear's late change of the other functional flops at BIST
entry (Section 5) is reported by the cell models' timing checks and was not
judged. Only the slow corner was simulated. The SDF holds no derate, so the
runs see the slow corner's delays without the 5% of the timing rules. Only
the ``bist`` and ``resets`` bench runs were made with delays. The fast
corner and hold were checked by the flat timing alone. Neither target is a
step of ``check-scripts`` or of continuous integration. The 3.0 databases
were the first final ones of the main build, read before closure, and the
checks must be run again on the signed-off databases. The later set of
Section 5.1 was not simulated without the clock alignment.
