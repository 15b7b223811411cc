.. ============================================================================
.. eco-32.rst
.. Release 3.2 metal-only ECO of the top
.. ============================================================================

===============================================
Run eco-32: the release 3.2 ECO on release 3.0
===============================================

1 Result
========

Release 3.2 holds the core side of the register unit from E to E+1 at BIST
entry, as release 3.1 did, and also in the two core cycles after BIST in
which the functional reset still holds CTRL, ERROR, RANGEn and DROPSn. It is
a metal-only change of the top on the 3.0 databases, rebuilt in this
session from the sources at commit 82e2caa into
``/var/cache/urial-eq/build32`` with DEF and netlist MD5 equal to those of
run ``release-3.0``. The partition keeps its 3.0 layout. ID reads
0x4551_0302.

On the ECO databases the sign-off command passes in a whole run with the
PDK's extra DRC rules and ``--record``, every project script passes, the
delayed set passes 28 of 28 runs, and the run ``bist_exit`` passes on the
ECO netlist.

2 Cause and fix
===============

``bist_active`` is ``mbist_request | func_hold``. As the block leaves BIST
both are low from the edge at which ``func_hold`` falls, but the functional
reset synchronizer releases ``func_rst_n`` only two edges later. In those
two cycles the register unit took a write, ended it OKAY, and the register,
still in reset, dropped it (run ``bench-33``).

``entry_settle`` now loads ``func_entry | ~(func_reset_next | hold_next)``:
the first stage of the functional reset synchronizer and the data input of
``func_hold`` are the values of ``func_rst_n`` and ``func_hold`` after the
next edge. It is high from E to E+1 as before and in exactly the two cycles
of the exit, and ``take`` is 0 while it is high. The new term enters at the
flop's data input, which has a whole cycle, so every path into ``take`` is
that of release 3.1.

3 Patch
=======

``flow/eco/urial_eq.tcl`` uses ten spare cells, listed below with the pins
of standing cells that it moves.

.. table:: Cells and pins of the patch (build/eco/urial_eq/patch.rpt)

   ================================ ==================================================================
   Cell                             Pins
   ================================ ==================================================================
   ``spare_g12_sg13g2_nor2_1_0``    A ``_01212_`` (~hold_entry), B ``net982`` (test_mode),
                                    Y ``eco_func_entry``
   ``spare_g12_sg13g2_nand2_1_0``   A and B ``eco_func_entry``, Y ``eco_func_entry_n``
   ``spare_g12_sg13g2_o21ai_1_0``   A1 ``u_func_reset_sync.first_stage``, A2 ``_06578_``
                                    (func_hold's D), B1 ``eco_func_entry_n``, Y ``eco_settle_next``
   ``spare_g12_sg13g2_sdfrbpq_1_0`` D ``eco_settle_next``, RESET_B ``net4976`` (core reset)
   ``spare_g08_sg13g2_mux2_1_0``    A0 ``_00007_`` (~req_sync), A1 and S ``entry_settle``,
                                    X ``eco_take_block``
   ``spare_g12_sg13g2_mux2_1_0``    A0 ``_01345_``, S ``entry_settle``, X ``eco_busy_select_held``
   ``spare_g12_sg13g2_inv_1_1``     A ``u_regs.core_state[1]``, Y ``eco_state1_n``
   ``spare_g12_sg13g2_nor2_1_1``    A ``eco_state1_n``, B ``entry_settle``, Y ``eco_release_held``
   ``spare_g03_sg13g2_a21oi_1_0``   A1 ``_03638_`` (ID word), A2 ``net2546`` (local read strobe),
                                    B1 ``_03698_`` (d1), Y ``eco_id_n``
   ``spare_g03_sg13g2_inv_1_0``     A ``eco_id_n``, Y ``eco_id_d1``
   ``_07947_`` (take, nor2)         A ``eco_take_block``
   ``_07943_`` (busy, a21oi)        A2 ``eco_busy_select_held``
   ``_12694_`` (exit, nand4)        D ``eco_release_held``
   ``u_regs.apb_prdata[1]``         D ``eco_id_d1``
   ================================ ==================================================================

The 30 edited nets have no wire on Metal5 or above and were routed on
Metal1 to Metal4 with every other wire held. ID bit 0 keeps its 3.0 data
net, and bit 1 takes the ID term, so a local read of ID returns
0x4551_0302.

4 Trials
========

Five forms were tried before the one above. Each was patched and routed on
the same start databases, and the timing below is that of the ECO's own
report at the slow corner, or of ``make check-flat-timing`` where named.

.. table:: Trials of the patch

   ============================================== ============== ===============================================
   Form                                           Setup (ns)     Failing path or reason
   ============================================== ============== ===============================================
   refusal with PSLVERR: ~bist_active &           not made       ~bist_active (``_01346_``) reaches Metal5
   func_rst_n into the refusal nor2
   take waits on an o21ai of a leaf of the        -1.592         ``u_func_reset_sync.second_stage`` through
   functional reset tree and bist_active                         the tree into ``u_regs.resp_data[12]``
   take waits on func_ready (g08's flop on the    -0.648         ``func_hold`` through nor2, inverter, o21ai
   functional reset) and bist_active                             and mux2 into ``resp_data[12]``
   func_ready with ~func_hold from its inverter   +0.170, flat   ``func_hold`` through the inverter and two
   through two nand2 gates                        -0.123         nand2 gates into ``resp_data[12]``
   func_live on g08's flop moved to the core      not made       the flop's clear net ``net6251`` reaches
   reset                                                         Metal5
   entry_settle's data input extended (Section 3) +0.307, flat
                                                  +0.039
   ============================================== ============== ===============================================

The first ECO of the session read a nominal SPEF of an earlier patch,
because the inner make took the final database as old. The ECO's final
rule now removes that file, and every figure here was taken after the fix.

5 Checks
========

The runs were these, in the build named above::

   make eco-urial_eq THREADS=8
   make signoff-eco-urial_eq THREADS=4 SIGNOFF_ARGS="--record -j 3"
   make check-scripts-eco THREADS=4 GLS_JOBS=4
   make check-scripts-eco THREADS=4 ECO_CHECK_SCRIPTS=check-ir

The results of the project's own checks on the ECO databases are listed
below.

.. table:: Checks on the ECO databases

   ======================= ======= ================================================================
   Check                   Result  Figures
   ======================= ======= ================================================================
   check-eco-entry         PASS    coefficient steps 5 to 7 and STATUS/BIST_FAIL steps 6 and 7
                                   answered one cycle later than on 3.0
   check-bist-exit         PASS    3.2 RTL: 3 PSLVERR and 15 OKAY writes of each register, all
                                   kept; the 3.1 control loses 6
   check-bist-exit-netlist PASS    the ECO netlist gives the notes of the 3.2 RTL
   compare-ports-eco       PASS    12 of 12 runs, every port equal at every edge (in the release
                                   run at the same commit)
   check-flat-timing       PASS    setup +0.039 ns slow, +1.586 ns fast; hold +0.097 and
                                   +0.027 ns; means within 0.043 and 0.035 ns
   check-bist-entry        PASS    every port flop set up from the entry condition
   check-bist-clear        PASS    2315 flops cleared, 6878 endpoints, 101 with no setup path
                                   into E+1 under the case values, the rest contained or settled
   gls                     PASS    28 of 28 runs at both corners in 676 s with 4 jobs
   check-scan              PASS    20 chains, 16,065 flops, each of 144 spare flops shifted both
   check-capture           PASS    64 patterns, 983,104 bits compared, 704 flops masked
   check-xprop             PASS
   check-power             PASS    both ratios within their limits
   check-bist              PASS    all 14 SRAMs pass March SS on the netlists
   check-floorplan         PASS    the used spares listed in the patch report
   check-lead-eq_channel   PASS    SRAM clock leads 0.44 to 0.76 ns
   check-lead-urial_eq     PASS    output buffer leads 0.44 to 0.76 ns
   check-offgrid           PASS    every vertex outside the kit's macros on the grid
   check-antenna-urial_eq  PASS    no marker over the ratio of 180
   ======================= ======= ================================================================

The delayed set gave the classes of run ``gls-3`` in every run: registers
25 crossing rows at the slow corner and 5 at the fast one, resets 22 reset
assertion rows and 1 contained at the slow corner, and bist 4 reset
assertion rows and 26 contained at the slow corner. No run reported a row
outside its classes.

6 Sign-off
==========

The ECO top was signed off in a whole run with the PDK's extra DRC rules
and ``--record``, which wrote its figures to ``runs/signoff.csv`` in place
of those of release 3.1's ECO. It ended with::

   SIGNOFF PASS urial_eq_eco: 31 passed; not applicable: rebuilt, faults, record

The main figures are given below beside those of releases 3.0 and 3.1.

.. table:: Sign-off of the top

   ======================================= =========== =========== ===========
   Figure                                  3.0         3.1 ECO     3.2 ECO
   ======================================= =========== =========== ===========
   setup slack, slow corner (ns)           +0.299      +0.086      +0.078
   hold slack, fast corner (ns)            +0.088      +0.088      +0.088
   power (mW)                              196.709     196.712     196.711
   synthesized cells of the top            11,174      11,230      11,393
   nets rerouted                           -           25          30
   ======================================= =========== =========== ===========

The power figures are those of the corrected testbench (run
``signoff-31``). The equivalence check passed 6 of 6 items, and the
``[frozen]`` table found no change of a base layer, port, pin, outline or
clock tree.

7 What failed or was not checked
================================

* Flat setup at the slow corner is +0.039 ns, on the path from
  ``entry_settle`` through g08's multiplexer into ``resp_data``.
* The values of ``CORE_CFG`` and ``cfg_req`` in the cycle after E rest on
  the assertions of ``tests/eco_entry_tb.sv``, as in release 3.1.
* ``bist_exit`` ran on the ECO netlist without delays only; the delayed
  set keeps its 12 testbench runs.
* ``make check-ir`` first failed in the set of scripts, because it ran
  before the sign-off run had written the drop, and passed when run again
  afterwards (Section 5 of run ``release-3.2`` holds the release's own
  run).
