.. ============================================================================
.. scripts-8.rst
.. Project scripts on the release 3.0 layouts
.. ============================================================================

=====================================================
Run scripts-8: the project's scripts on release 3.0
=====================================================

The project's scripts ran on the final databases of run ``closure-30``,
the partition written at 10:47 and the top at 10:50 UTC, at four threads.
``make check-flat-timing`` and both lead checks ran first, as soon as the
top was final, and the other scripts of ``make check-scripts`` ran after
them, from 10:59 to 11:19, while the whole sign-off runs of run
``signoff-30`` were going. Every script passed. ``make check-power`` and
``make check-ir`` were not part of this run. The power and drop of the 3.0
layouts are those of run ``signoff-30``.

.. table:: Scripts on the 3.0 layouts against release 2.0

   ========================== =========================================== ==========================
   Script                     Release 3.0 (this run)                      Release 2.0 (scripts-7)
   ========================== =========================================== ==========================
   check-flat-timing          PASS, setup +0.287 ns slow, hold +0.027 ns  +0.312 and +0.010 ns at
                              fast at 6.25 ns; means within 0.043 ns      7.142 ns; within 0.056
                              (slow) and 0.035 ns (fast); capture         and 0.033 ns
                              +21.081 ns; ``scan_en`` into the
                              partitions +21.081 and +1.568 ns
   check-lead-eq_channel      PASS, 0.596 to 0.682 ns                     0.537 to 0.646 ns
   check-lead-urial_eq        PASS, 0.476 to 0.636 ns                     0.494 to 0.689 ns
   check-floorplan            PASS, 55.95% with 32 groups, channels       the same on the 2.0
                              39.84 um, 16 top groups                     outline
   check-scan                 PASS, 20 chains, 16,065 flops; 144 spare    16,058 flops
                              flops carry both values, none wrong
   check-capture              PASS, 64 patterns, 983,104 bits, 704 flops  982,656 bits
                              masked, BIST passes after the exit
   check-xprop                PASS                                        PASS
   check-bist                 PASS, 14 of 14                              same
   check-bist-entry           PASS, entry setup +1.322 ns worst; ports    not in the set
                              1.136 and at most 1.487 ns after the edge;
                              reset to ports 7.267 ns at most (slow)
   gatesim-bist-entry         PASS, bist and resets equal to the RTL at   not in the set
                              the budgets; ports low 6.855 ns after a
                              reset at most
   check-offgrid              PASS                                        PASS
   check-antenna-eq_channel   PASS, worst 139.3 on 186 gates marked       138.5
   check-antenna-urial_eq     PASS, worst 140.6 on 420 gates marked       147.3
   ========================== =========================================== ==========================

The flat script's clock means, midway between early and late, were as
follows.

::

   Corner Level     Flops     Mean  Less top
   slow   top        3919    2.945
   slow   u_chan0    2969    2.988    +0.043
   slow   u_chan1    2969    2.979    +0.035
   slow   u_chan2    2969    2.968    +0.023
   slow   u_chan3    2969    2.987    +0.043
   fast   top        3919    1.268
   fast   u_chan0    2969    1.238    -0.030
   fast   u_chan1    2969    1.232    -0.035
   fast   u_chan2    2969    1.239    -0.029
   fast   u_chan3    2969    1.244    -0.024
   PASS flat timing: no negative slack in any mode at either corner, and every partition's flops within 0.1 ns of the top's registers

The lead checks gave the leads below, and each self-test, which hangs
every macro's clock on a leaf net, failed on every macro as it must.

::

   u_merge.g_bank[0].u_buffer.g_macro.u_macro      436    0.521    0.589    0.636
   u_merge.g_bank[1].u_buffer.g_macro.u_macro      436    0.476    0.550    0.630
   u_unpacker.u_sram.g_macro.u_macro           139    0.596    0.640    0.682
   u_fir.u_sram.g_macro.u_macro                133    0.625    0.653    0.680
   u_correction.u_sram.g_macro.u_macro         164    0.633    0.654    0.674

The BIST entry check timed the stream handshakes from the entry condition
at both corners. At the slow corner the port flops are set up with 1.322
to 3.576 ns to spare, ``s_axis_tready`` reaches its port 1.136 ns after
the edge against 3.135 ns, and the worst of ``m_axis_*`` 1.487 ns against
2.435 ns. The core reset reaches the ports 5.245 to 7.267 ns after the pin
falls, against the bound of 10 ns. With slow corner delays both runs
compared every budget sample with the RTL and found no difference, the
bist run over all 17,219 cycles and the resets run up to cycle 17,610,
where the bench's inputs part. Every port reached its reset value at most
6.855 ns after a fall of ``core_rst_n`` (``m_axis_tvalid``), and
``s_axis_tready`` at most 4.997 ns after it.

The worst gates of the top's antenna check stand in the band above
``u_chan2`` (140.6, first marked on Metal3), and the next, at 139.3, is
the worst gate of the partition's own check.

Failures seen
=============

The checks were seen to fail on the passes of run ``closure-30`` that
preceded the final layouts. The flat timing check failed on the first
pass (recovery -0.017 ns into ``u_chan3``, hold -0.026 ns at the fast
corner), and ``make check-lead-urial_eq`` failed on the second, on output
buffer 0 at 0.652 to 0.774 ns:

::

   u_merge.g_bank[0].u_buffer.g_macro.u_macro      436    0.652    0.709    0.774
   FAIL: lead outside 0.44 to 0.76 ns at u_merge.g_bank[0].u_buffer.g_macro.u_macro
   FAIL: check-lead-urial_eq

In that first set of scripts the offgrid and both antenna checks were
stopped when the layouts were redone, so they gave no verdict on that
pass and were run again here. The bad inputs of the BIST entry checks are
those of runs ``bistentry-1`` and ``bistentry-2``, and those of the other
scripts are unchanged from earlier runs.
