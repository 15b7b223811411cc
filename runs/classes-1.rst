.. ============================================================================
.. classes-1.rst
.. Violation classes on the release 3.0 delay trial
.. ============================================================================

==========================================================================
Run classes-1: violation classes on the release 3.0 delay trial
==========================================================================

1 Result
========

The release 3.0 trial with slow-corner delays (runs ``bistentry-1`` and
``bistentry-2``) wrote 139 timing check violations in its ``bist`` and
``resets`` runs and judged none of them. Its reports alone cannot be
classed, because a reset assertion row needs the clear pin of the flop over
the check's window and a reset synchronizer row needs the stage's D at the
edge. The trial was therefore run again with the clear log and the sync log
bound into the netlist. Both runs gave the same violation reports and the
same budget traces as the trial, byte for byte, so the probes change
nothing in the simulation.

``scripts/gls_classes.py classify`` then puts 49 rows into the reset
assertion class and leaves 90 outside, 40 of them suggested as stimulus
and 50 as design. No row is a crossing, because the bench of 3.0 releases
each reset at its clock's falling edge and no handshake flag changed near
an edge of the other clock. Both runs therefore fail, as release 3.0 must
before its corrections. The self-test of the classes (``make
test-gls-classes``) passed all 38 cases.

2 Crossing list
===============

The sign-off configuration's crossings map to nine flops of the final
netlists, listed below. The ``other`` and ``qualified`` entries name no
synchronizer and give no instance.

.. table:: Crossing list of release 3.0

   ============================================== ============ ===== ========= =====================
   Flop                                           Kind         Stage Clock     Source
   ============================================== ============ ===== ========= =====================
   ``u_core_reset_sync.first_stage$_DFF_PN0_``    reset        1     core_clk  ``core_rst_n``
   ``u_core_reset_sync.second_stage$_DFF_PN0_``   reset        2     core_clk  ``core_rst_n``
   ``u_apb_reset_sync.first_stage$_DFF_PN0_``     reset        1     apb_clk   ``apb_rst_n``
   ``u_apb_reset_sync.second_stage$_DFF_PN0_``    reset        2     apb_clk   ``apb_rst_n``
   ``u_mbist_sync.first_stage$_DFF_PP0_``         synchronizer 1     core_clk  ``mbist_en``
   ``u_regs.u_req_sync.first_stage$_DFF_PP1_``    synchronizer 1     core_clk  ``u_regs.req``
   ``u_regs.u_ack_sync.first_stage$_DFF_PP0_``    synchronizer 1     apb_clk   ``u_regs.core_ack``
   ``u_regs.u_busy_sync.first_stage$_DFF_PP0_``   synchronizer 1     apb_clk   ``u_regs.core_busy``
   ``u_regs.u_active_sync.first_stage$_DFF_PP0_`` synchronizer 1     apb_clk   ``u_regs.core_armed``
   ============================================== ============ ===== ========= =====================

The request synchronizer resets to 1 in the RTL and is built from flops
that clear to 0, so it holds the inverted request. Its first stage is
driven from ``u_regs.req`` through one inverter (``_13484_``), and the
search for a source's first stage therefore passes buffers and inverters.
``u_func_reset_sync`` is a reset synchronizer too, but the configuration
does not list it, so its violations fall outside the crossing class.

3 Classes
=========

The counts of each class by run and check are given below. Every row is
a ``$setup`` or ``$recovery``.

.. table:: Classes of the trial's rows (slow corner)

   ======== ==== ======== =============== ========= ======================= ======================
   Run      Rows Crossing Reset assertion Contained Outside, stimulus       Outside, design
   ======== ==== ======== =============== ========= ======================= ======================
   bist     29   0        8 ``$setup``    0         0                       21 ``$setup``
   resets   110  0        41 ``$setup``   0         40 ``$recovery``        29 ``$setup``
   ======== ==== ======== =============== ========= ======================= ======================

In ``bist`` the 21 rows outside are the late clear at BIST entry: 11 clock
gates, 9 SRAM setups and ``u_chan1.u_unpacker.u_sram.read_done``, whose own
clear lands inside its setup window. Seven flops at BIST entry and
``partition_wake[3]`` at power-on had their clear low over the whole
window. In ``resets`` the 40 stimulus rows are the recoveries of eight
scheduler flops at each of the five test-mode releases of ``core_rst_n``.
The 29 design rows are 9 clock gates and 20 data flops without a reset
(``$_DFFE_PP_``, clear tied high), all at 110.43 us, 24 ns after
``test_mode`` rises. Of the 41 reset assertion rows, 24 are eight APB-side
flops at each of three APB resets (89, 96 and 103 us) and 15 are core flops
at 110.43 us. The others are ``partition_wake[3]`` at power-on and
``u_chan2.clock_enable`` at 35.2 us. One of them reads::

   89472740  u_regs.u_active_sync.second_stage$_DFF_PP0_  sg13g2_sdfrbpq_1  $setup  89473097  89472740  377  20

It is the second stage of a handshake synchronizer, whose clear was low
from before the window to after it.

4 Notifier forces and logs
==========================

A timing check violation drives the cell's notifier only with the
simulator's notifier option (``CHECK_SIM_XGEN``). In the self-test's
simulated netlist a recovery violation made all three released flops
unknown, and the generated forces kept the two listed stages known (1 and
0) and left the third unknown. Both stages have escaped names. The bound
clear probe logged each release at the time that the report gives as the
recovery's ``t_ref`` (14,800, 14,800 and 15,000 ps).

The 3.0 ``bist`` trial with the notifier option took 10 min 6 s with the
nine forces and 10 min 10 s without them, at two threads each, side by
side, with the same report and trace as the trial. The clear log held
48,679 lines (4.1 MB) in ``bist`` and 94,933 lines (8.1 MB) in
``resets``. The sync log held 20 and 468 lines.

5 Commands
==========

``FINAL30`` stands for ``TOP_FINAL_NETLIST`` and ``CHANNEL_FINAL_NETLIST``
set to the signed-off 3.0 netlists, and ``GLS_CLASSES_SOURCE`` for the
trial's folder of run ``bistentry-2``. The runs were these::

   make gls-classes-trial FINAL30 GLS_CLASSES_SOURCE=...
   make test-gls-classes FINAL30 GLS_CLASSES_SOURCE=...

The trial took about 10 minutes for ``bist`` and 11 minutes for
``resets`` at four threads, one after the other. With a copy of the
classifier that ignores the stage's D value, the self-test failed (37
passed, 1 failed) on the constructed removal row with D at 1, which then
came out as a crossing.

6 Not checked
=============

- The crossing class met no row of a real run. It was shown only on
  constructed reports and the self-test's simulated netlist, each list
  entry removed in turn.
- Only the slow corner was run. The fast corner and every other run wait
  for the delayed set.
- The contained list was empty, so no BIST entry row was held as contained.
- The reset assertion window is the whole check window extended by the
  limit, so a clear that lands inside the window, even before the clock
  edge, leaves the row outside.
