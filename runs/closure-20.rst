.. ============================================================================
.. closure-20.rst
.. Release 2.0 layouts: clock balance and the second ECO round
.. ============================================================================

=========================================================
Run closure-20: release 2.0 layouts of both levels
=========================================================

Both levels were laid out again from the 2.0 RTL on the floorplans,
outlines and spare groups of release 1.2, at eight threads (``make
gds-eq_channel spef-eq_channel``, ``make abstract-eq_channel``, ``make
gds-urial_eq spef-urial_eq``, then ``make check-flat-timing``). This record
keeps the runs that decided the flow's changes. The figures of the final
layouts are those of the whole sign-off runs and scripts (runs
``signoff-20`` and ``scripts-7``).

Partition
=========

The first partition layout (RTL fold alone) closed at 55.950% with all 32
spare groups. With the spare flops joined to the chains (run ``scan-1``),
the second closed at 55.950%, again with 32 groups, setup +0.546 ns and
hold +0.047 ns by the flow's own figures. The mean clock arrival of its
flops after the clock pin, which now ships with its views, moved from 1.51
to 1.77 ns (slow, late) between the two, so the top must read it from each
new partition rather than from a fixed figure.

Clock balance at the top
========================

On the release 1.2 databases the flat script read the partitions' flops
0.12 to 0.29 ns before the top's registers at the slow corner and 0.09 to
0.15 ns at the fast one. The tree builder balances a partition pin on the
latest path that the view gives. Each step below was judged by the flat
script on extracted wires.

.. table:: Partition means less the top's, flat

   ==================================================== ================= ================= =====================
   Flow                                                 Slow (ns)         Fast (ns)         Outcome
   ==================================================== ================= ================= =====================
   release 1.2 databases                                -0.29 to -0.12    -0.15 to -0.09    fails
   partition pins left out of the tree, own branches    not routed        not routed        top registers' mean
                                                                                            1.50 ns, the pin would
                                                                                            need to arrive at 0
   delay cell at the pin, partition mean measured with  +0.12 to +0.14    -0.01 to +0.03    fails: a one-drive
   no driver on its clock port                                                              cell slowed the edge
                                                                                            into the root gate
   delay cell ahead of a sg13g2_buf_16 driver, mean     -0.17 to +0.04    -0.03 to +0.02    fails on u_chan0, whose
   measured with that driver, taps within 1,500 um                                          tap at the root was
                                                                                            reckoned 0.14 ns late
   the same with taps within 400 um                     -0.06 to +0.01    -0.03 to 0.00     passes
   ==================================================== ================= ================= =====================

The partition writes the mean at each corner in a session of its own, with
``sg13g2_buf_16`` driving its clock port. On the final partition database
at the slow corner, the late mean was 1.773 ns with an ideal edge at the
port, 1.798 ns behind a ``sg13g2_buf_16``, 1.811 ns behind a ``buf_8`` and
1.891 ns behind a ``buf_2``, which the root gate's delay makes up. The top disconnects nothing: the
tree builder places a driver at each partition pin, the driver takes that
master, and a tap within 400 um and a delay cell ahead of the driver are
chosen so that the worse corner's difference is smallest. A delay cell
alone can not serve both corners, since the partition's own tree slows less
at the fast corner than the top's (0.37 against 0.42 of the slow delay),
and a later tap adds delay at the top's ratio. Each ECO round sizes the
cell again on extracted wires. The script's own estimate at the end of the
ECO came within 0.02 ns of the flat figures.

Flat setup and the second ECO round
===================================

With the balance in place the flat run first read setup +0.087 ns, on the
path from ``u_regs.cfg_select`` to ``u_chan3/cfg_command_addr[4]``, and the
top's own sign-off timing read +0.089 ns on the same path. The ECO round
had reckoned +0.302 ns: it timed the slew buffers that it added (a chain of
``buf_1`` and ``buf_2`` on 0.1 to 0.16 pF) without wires until they were
routed. A second round now starts from the first round's database and its
extracted corners. In the same change, output buffers that hold repair on
global routes had made delay cells are made smaller on extracted wires
while they keep 0.1 ns of hold; the ``s_axis_tready`` path had read
+0.070 ns flat behind a ``dlygate4sd3_1``. The flat reference pin is a
partition flop, which shares less of the tree with the launching flop than
the top's reference does, so that path keeps less margin flat than in the
top's own run.

.. table:: Flat figures (slow setup, fast hold)

   ======================================= ========= =========
   Flow                                    Setup     Hold
   ======================================= ========= =========
   one ECO round, 1,500 um taps            +0.070 ns +0.022 ns
   one ECO round, 400 um taps              +0.087 ns +0.010 ns
   two ECO rounds                          +0.312 ns +0.010 ns
   ======================================= ========= =========

The flat hold miss margin of release 1.3 (0.3 ns of extra uncertainty on
103 input registers) and the output budget made 0.6 ns tighter for
``s_axis_tready`` are gone. Flat hold is met with the specification's
50 ps; its worst path runs from ``s_axis_tdata[57]`` to the scheduler's
input register at the fast corner.

Not checked here
================

The second round's own figures were read from the flow's reports only; the
sign-off figures are those of run ``signoff-20``.
