.. ============================================================================
.. eco-31.rst
.. Release 3.1 metal-only ECO of the top
.. ============================================================================

===============================================
Run eco-31: the release 3.1 ECO on release 3.0
===============================================

1 Result
========

Release 3.1 holds the core side of the register unit for the cycle from E
to E+1 at BIST entry, where run ``bistentry-3`` found 81 endpoints that
settle 3.91 to 4.53 ns after the setup of E+1 and are not contained. It is a
metal-only change of the top on the signed-off 3.0 databases
(``/var/cache/urial-eq/build30``, read in place and not written). The
partition keeps its 3.0 layout. ID reads 0x4551_0301.

On the ECO databases ``make check-bist-clear`` passes with the values of
that cycle, the flat timing of every mode passes at both corners, the ports
of all 12 testbench runs equal those of 3.0, and the ECO netlist is proved
equal to the patched RTL. The sign-off of the ECO top is given in Section 6.

2 Cause and fix
===============

The functional clear reaches ``cfg_ack`` in the partitions, the channels'
busy bits and the register read data up to 10.2 ns after E. The register
unit's core side is on the core reset, so at E+1 it could take a decision
on those signals as they fall: leave ``CORE_RELEASE`` with ``core_ack`` low
(the APB access hangs until a reset), or load busy bits into ``resp_data``
for a STATUS read.

The fix adds ``entry_settle``, a spare flop on the core reset that loads
``func_entry`` and so is high exactly from E to E+1. In that cycle ``take``
is 0 and ``CORE_RELEASE`` waits, so the unit decides at E+2 on inputs that
have settled 2.3 ns earlier. ``CORE_CFG`` and a coefficient capture cannot
occur in that cycle: ``bist_active`` is high at E, so every access that
waits in ``CORE_WAKE`` or in ``CORE_CFG`` without an answer aborts at E,
and one with an answer moves to ``CORE_RELEASE`` and clears ``cfg_req``.

The proposed fix masked the four ``cfg_ack`` bits. ``cfg_answer`` is formed
from them on a path from ``u_chan3`` with 0.32 ns of flat slack, and the
nearest spare a21oi (g05, 100 um away) in place of its nand2 failed flat
setup by 0.671 ns. The exit from ``CORE_RELEASE`` is held at its state
input instead, with 3.8 ns of slack, and the capture needs no hold since
``cfg_req`` is 0 in that cycle.

3 Patch
=======

``flow/eco/urial_eq.tcl`` reaches every net from registers and the
partition's ``cfg_ack`` pin and checks the cell types along the way. It uses
eight spare cells, listed below with the pins of standing cells that it
moves.

.. table:: Cells and pins of the patch (build/eco/urial_eq/patch.rpt)

   ================================ ==================================================================
   Cell                             Pins
   ================================ ==================================================================
   ``spare_g12_sg13g2_nor2_1_0``    A ``_01212_`` (~hold_entry), B ``net982`` (test_mode),
                                    Y ``eco_func_entry``
   ``spare_g12_sg13g2_sdfrbpq_1_0`` D ``eco_func_entry``, RESET_B ``net4976`` (core reset)
   ``spare_g08_sg13g2_mux2_1_0``    A0 ``_00007_`` (~req_sync), A1 and S ``entry_settle``,
                                    X ``eco_take_block``
   ``spare_g12_sg13g2_mux2_1_0``    A0 ``_01345_``, S ``entry_settle``, X ``eco_busy_select_held``
   ``spare_g12_sg13g2_inv_1_1``     A ``u_regs.core_state[1]``, Y ``eco_state1_n``
   ``spare_g12_sg13g2_nor2_1_1``    A ``eco_state1_n``, B ``entry_settle``, Y ``eco_release_held``
   ``spare_g03_sg13g2_a21oi_1_0``   A1 ``_03638_`` (ID word), A2 ``net2546`` (local read strobe),
                                    B1 ``_03691_`` (d0), Y ``eco_id_n``
   ``spare_g03_sg13g2_inv_1_0``     A ``eco_id_n``, Y ``eco_id_d0``
   ``_07947_`` (take, nor2)         A ``eco_take_block``
   ``_07943_`` (busy, a21oi)        A2 ``eco_busy_select_held``
   ``_12694_`` (exit, nand4)        D ``eco_release_held``
   ``u_regs.apb_prdata[0]``         D ``eco_id_d0``
   ================================ ==================================================================

``entry_settle`` is the spare flop's own output net
``scan_spare_g12_sg13g2_sdfrbpq_1_0_q``, which stays on its scan chain. Its
clear moves from a functional reset net (``net6527``) to the nearest leaf of
the core reset tree with room under the fanout limit of 8, since the
functional reset falls at E.

The busy bits also reach the ``CORE_ACK`` decision through the a21oi
``_07943_``, whose output decides nothing once ``take`` is 0. Its A2 input,
a decode of the held command, is held at 0 so that the timer sees no path
from the busy bits there. The function is unchanged by it.

The 25 edited nets have no wire on Metal5 or above and were routed on
Metal1 to Metal4 with every other wire held. The router left no marker, and
the wiring comparison found 18 of 17,932 nets changed and 7 added, all of
them listed, with no component, pin or clock net changed.

4 Trials
========

The placements below were laid out and timed flat before the one above.
Each failed at a slow-corner setup path through a spare cell.

.. table:: Trials of the patch (flat setup, func mode, slow corner)

   =============================================== =========== ============================================
   Trial                                           Setup (ns)  Failing path
   =============================================== =========== ============================================
   release 3.0, no patch                           +0.287
   a21oi of g01 in place of the answer's nand2     not routed  one short on Metal3 at its pins, every seed
   a21oi of g05 in place of the answer's nand2     -0.671      ``u_chan3`` cfg_ack to ``cfg_wake[2]``
   busy term held by g12's mux, flop to 3 groups   -0.299      ``entry_settle`` through g08's mux to
                                                               ``resp_data[12]``
   busy term held by an inverter and nor2 of g08   -0.029      scheduler busy flag to ``core_state[2]``
   patch of Section 3                              +0.046      ``entry_settle`` through g08's mux to
                                                               ``resp_data[12]``
   =============================================== =========== ============================================

A first sign-off run failed ``equiv`` at ``u_regs.apb_prdata[0]`` alone,
because the ID bit had not been patched, and a second one failed
``electrical`` on the flop's clear net, which then held 9 loads. A third
found no run of the partition for its ``levels`` check and took the
partition into the DRC decks flat, until the configuration named the
partition's report.

5 Checks and commands
=====================

The 3.0 databases stood in for ``make`` by these variables::

   ECO30 = ECO_START_urial_eq=/var/cache/urial-eq/build30/urial_eq/final/urial_eq
           ECO_TOP_CHANNEL_VIEWS=/var/cache/urial-eq/build30/eq_channel/abstract
           ECO_TOP_CHANNEL_GDS=/var/cache/urial-eq/build30/eq_channel/final/eq_channel.gds

The runs were these::

   make eco-urial_eq THREADS=8 $ECO30
   make signoff-eco-urial_eq THREADS=8 $ECO30 SIGNOFF_ARGS="-j 8"
   make check-scripts-eco THREADS=2
   make compare-ports-eco THREADS=4

The results of the project's own checks on the ECO databases are listed
below.

.. table:: Checks on the ECO databases

   ===================== ======= ==================================================================
   Check                 Result  Figures
   ===================== ======= ==================================================================
   check-flat-timing     PASS    setup +0.046 ns slow, +1.586 ns fast; hold +0.097 and +0.027 ns
   check-bist-clear      PASS    101 endpoints have no setup path into E+1 under the six values;
                                 2315 flops cleared, 6877 endpoints
   check-eco-entry       PASS    coefficient steps 5 to 7 and STATUS/BIST_FAIL steps 6 and 7
                                 answered one cycle later than on 3.0
   compare-ports-eco     PASS    12 of 12 runs, every port equal at every edge
   check-floorplan       PASS    8 spares listed as used by the ECO
   check-masks           PASS    7 layers differ, all of Metal1 to Metal4 and Via1 to Via3
   check-scan            PASS    20 chains, 16,065 flops, each of 144 spare flops shifted both values
   check-capture         PASS    64 patterns, 983,104 bits compared, 704 flops masked
   check-xprop           PASS
   check-bist-entry      PASS    every port flop set up from the entry condition, at both corners
   gatesim-bist-entry    PASS    bist and resets with delays on the patched testbench
   check-power           PASS    both ratios within their limits
   check-bist            PASS    all 14 SRAMs pass March SS on the netlists
   check-lead-eq_channel PASS    SRAM clock leads 0.44 to 0.76 ns, self-test fails
   check-lead-urial_eq   PASS    output buffer leads 0.44 to 0.76 ns, self-test fails
   check-offgrid         PASS    every vertex outside the kit's macros on the grid
   ===================== ======= ==================================================================

``gatesim-bist-entry`` records the testbench's own reset check under delays
(1 and 4 errors in the bist and resets runs), as run ``bistentry-2`` did on
3.0, and judges those runs by its own bounds.

``check-bist-clear`` takes ``entry_settle`` = 1, the ``CORE_CFG`` decode
(``_07949_``) = 0 and ``cfg_req`` = 0 as the values of the cycle from E to
E+1, for the setup paths into E+1 only. ``tests/eco_entry_tb.sv`` asserts
all three in that cycle at every BIST entry of its runs, on the 3.0 RTL
(the last two), the patched RTL and the ECO netlist. The check was seen to
fail as follows::

   ECO databases without entry_settle = 1:    slow: 21 endpoints do not settle and are in no contained group
   3.0 databases with all six values:         slow: 21 endpoints do not settle and are in no contained group
   a case pin written wrongly:                slow: missing case pin u_regs.cfg_req[0]/Q

``check-eco-entry`` was seen to fail on a patched RTL copy without the hold
of ``CORE_RELEASE``, where the netlist waited one cycle at coefficient steps
5 to 7 and that RTL did not. The floorplan check without the patch report
fails on the used spares' pins, for example
``spare_g03_sg13g2_a21oi_1_0 A1 is not on a tie net of spare_g03``.

The lines of ``check-eco-entry`` that differ from release 3.0 are these.
The states are those of the five cycles from E, and ``ack_after_E`` counts
the edges from E to ``core_ack``::

   coefficient step  5: 3.0 states 34444 ack_after_E 1 pslverr 0
                        3.1 states 33444 ack_after_E 2 pslverr 0
   status step  6:      3.0 address 008 ack_after_E 1 data 00000000
                        3.1 address 008 ack_after_E 2 data 00000000

6 Sign-off
==========

The ECO top was signed off in a whole run with the PDK's extra DRC rules
and ``--record``, which wrote its figures to ``runs/signoff.csv`` in place
of those of release 1.3's ECO. It ended in 2,810 s of DRC with::

   SIGNOFF PASS urial_eq_eco: 30 passed; not applicable: lock, rebuilt, faults, record

``lock`` is not applicable only because this worktree has no shared lock
beside it. The main figures are given below beside those of release 3.0
(run ``signoff-30``).

.. table:: Sign-off of the top, release 3.0 and the ECO

   ======================================= =========== ===========
   Figure                                  3.0         3.1 ECO
   ======================================= =========== ===========
   setup slack, slow corner (ns)           +0.299      +0.086
   hold slack, fast corner (ns)            +0.088      +0.088
   power (mW)                              204.90      204.91
   static drop, top (%)                    0.684       0.684
   registers proved equal                  4,181       4,182
   cells added, removed, resized, moved    -           0, 0, 0, 0
   nets rerouted                           -           25
   DRC violations                          0           0
   ======================================= =========== ===========

``equiv`` proved all 4,182 registers, 105 outputs and 1,312 macro inputs of
the ECO netlist equal to the patched RTL synthesized again, and ``rtl``
proved 4,179 registers and the same outputs equal to the patched RTL. The
``[frozen]`` table found no change of a base layer, port, pin, outline or
clock tree, and ``levels`` took the 3.0 partition's own run. Coverage is
99.79% of lines and 99.78% of branches, and the mutants are caught at
96.7% and 100%. ``make check-ir`` on this run gives a combined drop of
0.737% against 1.60%.

7 What failed or was not checked
================================

The flat setup margin of the top falls from +0.287 to +0.046 ns, on the
path from ``entry_settle`` through g08's multiplexer into ``resp_data``.

The values of ``CORE_CFG`` and ``cfg_req`` in the cycle after E rest on the
RTL's abort at E and on the assertions of ``tests/eco_entry_tb.sv``, which
sweep BIST entry across one coefficient access and 24 register reads. No
formal proof of them was run. The main testbench never reaches an access at
E+1, so its runs show no change.

Zero-delay simulation cannot show the hazard itself. The delayed
simulations of the ECO netlist were not run here. Their classifier must be
written by ``check-bist-clear`` on the ECO databases (6,170 checks, against
6,180 on 3.0), since the spare flop left the functional reset.

The hand-off still takes both levels from one build folder, and the
interface datasheet and integration notes were not changed for release 3.1.
