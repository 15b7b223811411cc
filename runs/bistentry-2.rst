.. ============================================================================
.. bistentry-2.rst
.. Reset assertion bound and BIST entry checks in sign-off
.. ============================================================================

==========================================================================
Run bistentry-2: reset assertion bound and BIST entry checks in sign-off
==========================================================================

1 Result
========

Run ``bistentry-1`` left ``make gatesim-bist-entry`` failing on release 3.0
for two causes outside BIST entry. The bench checks the stream handshakes a
quarter period after it pulls ``core_rst_n`` low, while the reset reaches them
several nanoseconds after the pin, and in the ``resets`` run the bench's own
timeline parts from the RTL's. Reset assertion now has a bound of its own.
The interface datasheet (Section 2.1) states that ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdest`` are low within 10 ns
of the fall of ``core_rst_n`` at the slow corner. Both checks hold the
ports to that bound, and the runs with delays no longer compare the
samples that lie between a fall and the port's reset value.

On the newest 3.0 final databases (top written at 10:28, partition at
10:08) both targets pass. The slowest port takes 7.150 ns from the pin in
flat timing and 6.816 ns in simulation with delays. BIST entry is met as in
run ``bistentry-1``. Both targets are now steps of ``make check-scripts``,
after ``check-flat-timing``, and add about 2 minutes 5 seconds to it. Both
still fail on the release 2.0 databases, at BIST entry, and both fail on
3.0 with a bound of 5 ns.

2 Changes to the checks
=======================

``tests/budget_trace.sv`` now also writes one line for each fall of
``core_rst_n``, the power-on one from time 0 included. The line holds the
fall, the release, the ports' values at the release and, for each port, the
time from the fall to its last change before the release.
``scripts/gatesim_bist_entry.py`` judges both runs of each bench run as
listed below.

.. table:: Rules of the runs with delays

   ============================== ======================================================
   Item                           Rule
   ============================== ======================================================
   simulation                     both finish within the time-out, both traces hold
                                  cycles and an end line
   RTL bench                      BENCH PASS
   netlist bench                  recorded; only the bench's reset check (below) is
                                  taken, within the bound of a fall, and any other
                                  error, or reaching the bench's limit of 12 errors,
                                  fails
   reset assertion                every port at its reset value within the bound of
                                  each fall and until the release, on both sides
   budget samples                 equal to the RTL's cycle by cycle up to the cycle in
                                  which the bench's inputs part, except each port's
                                  samples between a fall and its reset value
   late moves                     no port moves after its budget sample in a cycle
                                  outside reset, over the whole run
   BIST entry                     at every request, before and after the parting, the
                                  netlist's ports are low at the budget samples of E
                                  (two cycles after the sampled request, as in RTL)
                                  until the request ends
   ============================== ======================================================

The parting cycle moved by one against run ``bistentry-1``. A line's
inputs are those sampled at its starting edge, and the bench changes them at
the falling edge before, so the cycle ahead of the first differing line
already sees other inputs at its ``s_axis_tready`` sample. That cycle is
no longer compared.

``scripts/check_bist_entry.py`` now judges the path from the ``core_rst_n``
pin through each port flop's clear to its port against the same bound at
both corners, with the clear-to-Q arcs enabled. A missing path fails.
``ENTRY_RESET_BOUND`` (10 ns) in ``scripts/checks.mk`` sets the bound of
both targets.

3 Inputs and commands
=====================

The newest final databases of the main build were copied into
``build/final30c`` before the runs. The partition's files are those of the
10:11 set of run ``bistentry-1``.

.. table:: Final databases of release 3.0 used here

   ====================== ================================ =======
   File                   MD5                              Written
   ====================== ================================ =======
   urial_eq.v             739b0367d3061ac767c56d15a039238e 10:28
   urial_eq_slow.spef     f7b35a4a55fa864b895837c315dc2b4e 10:28
   urial_eq_fast.spef     ab735cc55468132e029965c540227e0d 10:28
   eq_channel.v           206cbf0b7054ed8a89d6d7a3ff2d13cb 10:08
   eq_channel_slow.spef   cf1152672b937c5c8a8741ed064de100 10:09
   eq_channel_fast.spef   b6976c4ff883b991c95a3e3e9488c627 10:09
   ====================== ================================ =======

``FINAL`` stands for the six view variables of one release, as in run
``bistentry-1``, with ``ENTRY_SPEF_RULES`` empty. The runs were these::

   make check-scripts CHECK_SCRIPTS="check-bist-entry gatesim-bist-entry" FINAL(3.0) CHECK_BUILD=build/check30c
   make check-bist-entry FINAL(3.0) CHECK_BUILD=build/check30c_bound5 ENTRY_RESET_BOUND=5
   make gatesim-bist-entry FINAL(3.0) CHECK_BUILD=build/check30c_bound5 ENTRY_RESET_BOUND=5
   make check-bist-entry FINAL(2.0) CHECK_BUILD=build/check20
   make gatesim-bist-entry FINAL(2.0) CHECK_BUILD=build/check20

The first command took 125 s at four threads, about 9 s for the flat check
and 116 s for the runs with delays, while a flat timing run of the main
build ran beside it. The same pair ran on the 10:11 set of run
``bistentry-1`` with the same verdicts and its timing figures within 3 ps.

4 Release 3.0
=============

4.1 Flat timing
---------------

The BIST entry figures are those of the 10:11 set within 3 ps. The
worst setup from the entry condition is +0.521 ns into
``u_merge.m_axis_tlast`` at the slow corner, and the ports leave their
flops 1.052 ns (``s_axis_tready``) and at most 1.507 ns after E, within
budgets of 3.135 and 2.435 ns. The core reset's paths are listed below.

.. table:: core_rst_n through each port flop's clear, arrival after the pin (ns)

   =================== ======== ======== ======== ========
   Port                Bound    Slow     Fast     Slack
   =================== ======== ======== ======== ========
   ``s_axis_tready``   10.000   4.395    1.754    +5.605
   ``m_axis_tvalid``   10.000   7.150    2.906    +2.850
   ``m_axis_tlast``    10.000   7.138    2.889    +2.862
   ``m_axis_tdest[0]`` 10.000   7.144    2.884    +2.856
   ``m_axis_tdest[1]`` 10.000   6.867    2.802    +3.133
   =================== ======== ======== ======== ========

The first 3.0 set of run ``bistentry-1`` (09:56) gave up to 8.108 ns, so
the bound keeps at least 1.9 ns over every 3.0 layout timed so far. The
check ended with::

   PASS bist entry timing: every port flop is set up from the entry condition and reaches its port
   within its budget, and the core reset clears every port within its bound, at both corners

4.2 Runs with delays
--------------------

The mean clock arrival was 3.342 ns for ``core_clk`` and 0.981 ns for
``apb_clk``. The two runs gave the results below.

.. table:: Runs with delays, release 3.0

   ======================================= ======================= =======================
   Item                                    bist                    resets
   ======================================= ======================= =======================
   bench, RTL and netlist                  PASS, FAIL (1 error)    PASS, FAIL (4 errors)
   bench errors taken as its reset check   1                       4
   cycles, RTL and netlist                 17,219 and 17,219       33,119 and 33,071
   edges compared with the RTL             17,219, all             17,610 (inputs part in
                                                                   cycle 17,610)
   samples left out in reset windows       6                       5
   differing samples                       0                       0
   ports moving after a budget sample      0                       0
   core_rst_n falls within 10 ns           2 of 2                  7 of 7
   BIST entry (request, E)                 5,237, 5,239, with the  26,842, 26,844, alone,
                                           RTL, all low            all low
   timing check violations (not judged)    18                      228
   verdict                                 PASS                    PASS
   ======================================= ======================= =======================

The latest time at which each port reached its reset value after a fall
is listed below. The power-on fall gives most of them. In RTL every port
is low at once after each later fall, and 3.125 ns after power-on, where
the flops first see the reset at the first clock edge.

.. table:: Latest reset value after a core_rst_n fall, netlist with delays (ns)

   =================== ======== ========
   Port                bist     resets
   =================== ======== ========
   ``s_axis_tready``   4.189    4.056
   ``m_axis_tvalid``   6.683    6.816
   ``m_axis_tlast``    6.805    6.672
   ``m_axis_tdest[1]`` 6.414    6.414
   ``m_axis_tdest[0]`` 6.679    6.679
   =================== ======== ========

The simulated times lie 0.2 to 0.5 ns under the flat ones, since the SDF
holds no derate. Section 2.1 of the interface datasheet gives both.

5 The bench under delays
========================

The locked testbench's own verdict cannot hold in a run with delays, and
the runs record it without requiring it. Its core driver waits a quarter
period after each falling edge of ``core_clk`` (``tb/urial_eq_tb.sv`` line
629) and then checks both handshakes while the core is held (lines 632 and
633)::

   if (quiet_input && s_axis_tready) fail("s_axis_tready high while the core is held");
   if (quiet_output && m_axis_tvalid) fail("m_axis_tvalid high while the core is held");

``assert_core_reset`` pulls ``core_rst_n`` low at a falling edge and sets
both flags at once (lines 1235 to 1243), so the check falls 1.5625 ns after
the reset. The RTL clears the ports at once, and the netlist 4 to 7 ns
later. Every fall at which a port was high fails the bench. The lines of
the 3.0 runs were the following, each 1.5625 ns after a fall.

::

   ERROR at 107189.063 ns (test bist): s_axis_tready high while the core is held
   ERROR at 35189.063 ns (test resets): m_axis_tvalid high while the core is held
   ERROR at 110407.813 ns (test resets): s_axis_tready high while the core is held
   ERROR at 149789.063 ns (test resets): s_axis_tready high while the core is held
   ERROR at 162526.563 ns (test resets): s_axis_tready high while the core is held

This is a known limit of the locked bench under delays. The check takes
these two messages only within the bound of a fall in the netlist trace,
so the same message away from a reset, such as at BIST entry, still fails.

6 Bad inputs
============

On the release 2.0 databases both targets fail at BIST entry. Flat, no path
leads from the entry condition into any port flop, and the check also finds
no ``u_scheduler.input_ready`` and so no reset figure for
``s_axis_tready``. The reset paths it does find lie within the bound, 7.421
to 7.889 ns at the slow corner. With delays, both runs fail at their BIST
entry::

   BIST request at cycle 5237, E cycle 5239 at 32746.875 ns, judged with the RTL: budget samples 11000, HIGH
   cycle 5239 at 32746.875 ns (bist): RTL s_axis_tready 0, m_axis_tvalid 0, ...; netlist s_axis_tready 1,
   m_axis_tvalid 1, ...
   BIST request at cycle 26848, E cycle 26850 at 167815.625 ns, judged alone: budget samples 10101, HIGH
   netlist: ERROR at 33023.100 ns (test bist): read of 000: expected 45510300 (mask ffffffff), got 45510200

The ``resets`` entry lies after the parting cycle and is judged on the
netlist trace alone. The ID read errors of 2.0 are not the bench's reset
check, so they fail too. Every reset fall of 2.0 met the 10 ns bound with
delays (at most 7.516 ns).

With ``ENTRY_RESET_BOUND=5`` both targets fail on 3.0 and on nothing else.
The flat check fails at the slow corner on the four output stream paths,
for example ``slow: core_rst_n reaches m_axis_tvalid 7.150 ns after the pin,
over 5.000 ns``. The runs with delays fail on every fall at which an output
stream port was high or, at power-on, unknown, for example ``netlist: core_rst_n falls at 35187.500 ns
and m_axis_tvalid reaches 0 only 6.816 ns later, over 5.000 ns``.

7 Weaknesses and what was not checked
=====================================

The cell models report setup violations 5 to 6 ns after E in the ``bist``
run, which the checks list and do not judge. The default timing does not
time them, since they start at ``func_hold``'s asynchronous clear, which
reaches the functional flops through ``u_func_reset_sync`` and the reset
tree late in the cycle that starts at E, and timing leaves clear-to-Q arcs
out. The flops it clears then change the inputs of other cells inside their
setup windows at the edge after E.

.. table:: Timing check violations after E, bist run

   ============== ==================== ==================== ==============
   Release        Clock gates          Flops                SRAM inputs
   ============== ==================== ==================== ==============
   3.0 (10:28)    6 in ``u_chan0``,    7 (unpacker,         5 (unpackers
                  5.64 to 5.66 ns      ``read_done``,       of ``u_chan2``
                                       merge), 5.90 to      and ``u_chan3``),
                                       6.00 ns              5.17 to 6.04 ns
   2.0            3, 5.59 to 5.63 ns   14 (unpacker,        none
                                       ``read_done``),
                                       5.88 to 6.05 ns
   ============== ==================== ==================== ==============

In simulation each of these takes one value or the other, and the March run
passed. In silicon they could mean a clock gate's enable latched late in
the cycle after entry, so that a partition's clock runs one cycle more or
less or gives a short pulse, an SRAM access started in that cycle with its
inputs changing, or an unreset flop (``u_merge.g_channel[0].near_data[11]``)
taking an unknown value. Release 2.0 has the same weakness. Timing the
clear's arcs in the flat sign-off, or holding these units through a
synchronous path as the stream handshakes now are, would close it.

The ``resets`` run's 228 violations lie elsewhere: 21 at APB-side register
flops at 89.5, 96.3 and 103.5 us, 109 in the test-mode part just after
the fall at 110.4 us, 19 recovery violations after each of the five
releases that test mode passes directly to the flops, and 3 after the fall
at 149.8 us. None was judged.

Only the slow corner was simulated, without the 5% derate of the timing
rules, and only the ``bist`` and ``resets`` runs. Samples after the parting
cycle of the ``resets`` run were judged only by the rules that need no
alignment. The checks were run on the newest final databases of the main
build, not on signed-off ones, and ``make signoff`` itself was not run
here. The 2.0 databases give a passing reset bound, so its failure was shown
with the bound of 5 ns alone.
