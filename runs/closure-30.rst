.. ============================================================================
.. closure-30.rst
.. Release 3.0 layouts of both levels at 6.25 ns
.. ============================================================================

=====================================================
Run closure-30: release 3.0 layouts at 6.25 ns
=====================================================

Both levels were laid out from the retimed RTL at 6.25 ns, the partition on
the 2-row outline of run ``area-1`` and the top on the partition's final
views, and judged at each level and flat after every pass. Four passes were
needed. Each found one fault that the layout flow then fixed at its cause,
and the flow at commit b038c37 gives the final layouts of release 3.0. The
figures of the final layouts are those of the sign-off runs and scripts
(runs ``signoff-30`` and ``scripts-8``). This record keeps the passes that
decided the flow's changes.

Partition outline
=================

The die is 800.16 x 1,338.12 um, two rows over release 2.0, with a core of
795.36 x 1,330.56 um (1,058,274 um2). The final partition holds 592,104 um2
of cells, spares and SRAMs, 55.950% of the core against the limit of
55.95%, with all 32 spare groups. The ECO's area step may no longer take a
spare group out (``CHANNEL_SPARE_GROUPS_MIN`` 32), so a partition that does
not fit fails the stage instead of losing spares.

SRAM lead in the partition
==========================

The SRAM branches were aimed at 0.68 ns instead of 0.6 ns, so that the
leads land in the upper half of the window, where the read path keeps
margin at 6.25 ns. On the first pass the final stage stopped on the FIR
SRAM, whose extracted lead ran above the window:

::

   u_fir.u_sram.g_macro.u_macro                133    0.742    0.767    0.796
   Error: final.tcl, 29 SRAM clock lead outside 0.44 to 0.76 ns: u_fir.u_sram.g_macro.u_macro

The branch is chosen on placement estimates, and a longer aim leaves less
room for their error. The ECO now measures each macro's lead on the
extracted wires and puts a strong buffer (``buf_4``, ``buf_8`` or
``buf_16``) at the macro's clock pins where one centres the lead in the
upper half of the window, 0.6 to 0.76 ns, better than none. Weak cells (``buf_1``, ``buf_2``) and delay cells were tried first
and took 0.2 to 0.6 ns off the lead, far too much, because the two clock
pins load them heavily. On the second pass a lead trimmed to 0.678 to 0.766 ns
read 0.767 ns at the final stage, so a choice within 0.03 ns of 0.76 ns now
ranks last. The final ECO chose as follows
(``build/eq_channel/logs/9_eco.log``):

::

   trim u_unpacker.u_sram.g_macro.u_macro none: lead 0.681 to 0.768 ns
   trim u_unpacker.u_sram.g_macro.u_macro kept sg13g2_buf_16
   trim u_fir.u_sram.g_macro.u_macro none: lead 0.725 to 0.774 ns
   trim u_fir.u_sram.g_macro.u_macro kept sg13g2_buf_8
   trim u_correction.u_sram.g_macro.u_macro none: lead 0.616 to 0.653 ns
   trim u_correction.u_sram.g_macro.u_macro kept none

The lead check on the final database gives 0.596 to 0.682 ns (unpacker
0.596 to 0.682, FIR 0.625 to 0.680, correction 0.633 to 0.674).

Partition clears
================

On the first pass the flat timing failed recovery at two flops of
``u_chan3``, by 0.017 ns from the core reset into ``clock_enable`` and by
0.011 ns from the functional reset into a spare flop. One synchronizer at
the top feeds both clears of all four partitions, and the core reset
reached the farthest partition pin 3.6 ns after the mean clock arrival,
where the partition's constraints allowed 40% of the period (2.5 ns). The
top's own run showed the same two pins failing at the partition view:

::

   u_chan3 pin core_rst_n (partition view input): 1 endpoints, WNS -0.017, TNS -0.017 ns
   u_chan3 pin func_rst_n (partition view input): 1 endpoints, WNS -0.011, TNS -0.011 ns

``core_rst_n`` and ``func_rst_n`` now have 60% of the period outside the
partition (3.75 ns), so the partition's own repair shortens its reset tree
to fit. The partition keeps +0.034 ns of recovery at ``clock_enable``
within that budget, and the flat recovery is +0.357 ns (run ``speed-30``).

Root gate enable register
=========================

The first whole sign-off of the partition with ``--record`` failed its
clocks check on ``port_skew``: the tree builder clocked ``clock_enable``,
the enable register of the root gate on the ungated clock, 0.611 ns ahead
of the mean of the port registers at the slow corner, where sign-off allows
0.5 ns. The clock tree stage now puts one delay cell ahead of that
register's clock pin, chosen from ``buf_1``, ``buf_2`` and the three
``dlygate4sd`` cells as the one that brings it nearest the flops' mean
(``build/eq_channel/logs/6_cts.log``):

::

   enable register clock_enable$_DFF_PN0_ none: -0.268 ns from the flops' mean
   enable register clock_enable$_DFF_PN0_ sg13g2_dlygate4sd1_1: -0.052 ns from the flops' mean
   enable register clock_enable$_DFF_PN0_ sg13g2_dlygate4sd2_1: 0.030 ns from the flops' mean
   enable register clock_enable$_DFF_PN0_ sg13g2_dlygate4sd3_1: 0.328 ns from the flops' mean
   enable register clock_enable$_DFF_PN0_ kept sg13g2_dlygate4sd2_1

The mean here is that of every flop behind the root gate. The register is
left out of the mean that the partition ships, so the top's balance does
not move. With the cell in place the clocks check passes (20 of 20), and a
quick sign-off run of timing and clocks on the final partition
(``build/so-chan-quick``) gives setup +0.036 ns and hold +0.027 ns.

Clock balance at the top
========================

In run ``speed-2`` the top fed each partition pin through one delay cell
on a tap of the tree. The cells step by up to 0.3 ns at the slow corner,
and partition 2 ended 0.160 ns early, 0.060 ns over the limit of 0.1 ns.
Each ECO round now chooses the delay on extracted wires from chains of one
or two cells of the same list, so the step is finer than one delay cell
on the same tap. The first ECO round's choices for ``u_chan0`` show the
steps (``build/urial_eq/logs/8_eco.log``):

::

   balance u_chan0 clknet_2_0__f_core_clk none: -0.215 slow, -0.141 fast
   balance u_chan0 clknet_2_0__f_core_clk sg13g2_buf_1: -0.010 slow, -0.066 fast
   balance u_chan0 clknet_2_0__f_core_clk sg13g2_dlygate4sd1_1: 0.098 slow, -0.023 fast
   balance u_chan0 clknet_2_0__f_core_clk sg13g2_buf_2+sg13g2_buf_2: 0.032 slow, -0.043 fast

The second round kept the chains below
(``build/urial_eq/reports/8_eco_2_summary.txt``):

::

   clock delay u_chan0                  sg13g2_buf_2+sg13g2_buf_2                      0.049 slow  -0.038 fast
   clock delay u_chan1                  sg13g2_buf_2+sg13g2_buf_2                      0.039 slow  -0.045 fast
   clock delay u_chan2                  sg13g2_buf_4+sg13g2_buf_4                      0.035 slow  -0.034 fast
   clock delay u_chan3                  sg13g2_buf_2+sg13g2_buf_2                      0.052 slow  -0.031 fast

Flat, the partitions' means lie +0.023 to +0.043 ns from the top's
registers at the slow corner and -0.035 to -0.024 ns at the fast corner.

Output buffer leads
===================

The two output buffers' read paths kept only 0.037 and 0.122 ns at 6.25 ns
on the 2.0 leads (run ``speed-1``), so the first ECO round now picks the
cell at their clock pins that centres the lead in the upper half of the
window, 0.6 to 0.76 ns. On the second pass buffer 0 got a ``buf_1``, which
the ECO reckoned at 0.658 to 0.780 ns by the placement of the new cell. The
final extraction read 0.652 to 0.774 ns, and the lead check failed. The trim now ranks a
choice within 0.03 ns of 0.76 ns last, as in the partition. On the final
layout the round chose as follows (``build/urial_eq/logs/8_eco.log``):

::

   trim u_merge.g_bank\[0\].u_buffer.g_macro.u_macro sg13g2_buf_1: lead 0.637 to 0.752 ns
   trim u_merge.g_bank\[0\].u_buffer.g_macro.u_macro sg13g2_dlygate4sd1_1: lead 0.525 to 0.640 ns
   trim u_merge.g_bank\[1\].u_buffer.g_macro.u_macro sg13g2_buf_1: lead 0.598 to 0.750 ns
   trim u_merge.g_bank\[1\].u_buffer.g_macro.u_macro sg13g2_dlygate4sd1_1: lead 0.486 to 0.638 ns

No candidate kept a buffer's leads between 0.6 ns and the guard at
0.73 ns. Those whose least lead came near 0.6 ns reached 0.75 ns at the
greatest, so both buffers took a ``dlygate4sd1_1``. The final leads are
0.521 to 0.636 ns and 0.476 to 0.630 ns, inside the window of 0.44 to
0.76 ns but below the aim of 0.6 ns at part of the facing flops. The read
paths keep +0.632 and
+0.603 ns flat (run ``speed-30``).

Hold at the stream inputs
=========================

On the first pass the flat hold failed by 0.026 ns at the fast corner from
``s_axis_tdata`` into ``u_scheduler.input_data``. Timed flat, the register
nearest the mean arrival, which the port budgets count from, lay in a
partition, whose early arrival ran 0.09 ns ahead of the top's own
reference. The top's ECO now repairs hold on the inputs of the core clock
(``s_axis_*`` and ``m_axis_tready``) against a minimum input delay 0.1 ns
earlier, and sets it back after the repair. The flat hold is +0.027 ns.

Passes
======

The table below gives each figure on the pass that showed the fault, or
in run ``speed-2`` for the balance, and on the final layouts. The flat
figures are those of ``make check-flat-timing`` unless a run is named.

.. table:: Figures before and after the changes

   ================================= ======================== ======================== ===============
   Figure                            Before                   Final                    Limit
   ================================= ======================== ======================== ===============
   FIR SRAM lead                     0.742 to 0.796 ns, 1st   0.625 to 0.680 ns        0.44 to 0.76 ns
   unpacker SRAM lead, trimmed       0.680 to 0.767 ns, 2nd   0.596 to 0.682 ns        0.44 to 0.76 ns
   without a guard
   flat recovery into ``u_chan3``    -0.017 ns, 1st           +0.357 ns, ``speed-30``  0
   flat hold, fast corner            -0.026 ns, 1st           +0.027 ns                0
   output buffer 0 lead              0.652 to 0.774 ns, 2nd   0.521 to 0.636 ns        0.44 to 0.76 ns
   output buffer 1 lead              0.619 to 0.739 ns, 2nd   0.476 to 0.630 ns        0.44 to 0.76 ns
   enable register ahead of the      0.611 ns, 3rd            within 0.5 ns            0.5 ns
   port registers' mean, slow
   partition clocks check            18 of 20, 3rd            20 of 20                 all
   flat balance, slow corner         -0.160 ns, ``speed-2``   +0.023 to +0.043 ns      0.1 ns
   flat balance, fast corner         -0.043 ns, ``speed-2``   -0.035 to -0.024 ns      0.1 ns
   flat setup, slow corner           +0.034 ns, 3rd           +0.287 ns                0
   ================================= ======================== ======================== ===============

The flat check of the second and third passes read setup +0.040 and
+0.034 ns and hold +0.019 ns. The fourth pass changed only the partition's
tree, and flat setup rose to +0.287 ns. The quick sign-off runs of timing
and clocks on the final layouts gave the figures below
(``build/so-chan-quick`` and ``build/so-top-quick``).

::

   figures: period_ns=6.25 setup_slack_ns=0.03554 hold_slack_ns=0.02732    (eq_channel)
   figures: period_ns=6.25 setup_slack_ns=0.29911 hold_slack_ns=0.088418   (urial_eq)

Not checked here
================

These figures are the flow's own and those of the quick runs and the flat
check. The whole sign-off runs are recorded in run ``signoff-30``. The
estimates and figures of the passes that failed were read from the build
logs of those passes, whose databases were laid out again, so they can not
be timed again. The partition's setup figure in its quick run is the core
reset's recovery at ``clock_enable`` within the 60% budget, and it is the
narrowest margin of either level.
