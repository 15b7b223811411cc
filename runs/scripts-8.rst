.. ============================================================================
.. scripts-8.rst
.. Project scripts on the release 3.0 layouts
.. ============================================================================

=====================================================
Run scripts-8: the project's scripts on release 3.0
=====================================================

``make check-scripts`` ran every project script in the rebuild at commit
bc926b9 that run ``signoff-30`` records, on its final netlists, SPEF, DEFs
and GDS and on both whole sign-off reports, after both levels had passed.
It ran from 13:07 to 13:47 UTC, once the top's sign-off had ended, under
``make signoff THREADS=8``, and the whole rebuild ended with ``rc=0
elapsed=7797``. Every script passed, ``check-power`` and ``check-ir``
included. All figures of this record come from that run, on the databases
that were signed off.

The same scripts but ``check-power`` and ``check-ir`` had run before on the
final databases of run ``closure-30`` (partition 10:47, top 10:50 UTC),
from 10:59 to 11:19, and passed. Those databases were lost in the machine's
restart. The rebuild's netlists equal theirs by MD5, and every figure that
both runs give is the same.

.. table:: Scripts on the 3.0 layouts against release 2.0

   ========================== =========================================== ==========================
   Script                     Release 3.0 (this run)                      Release 2.0 (scripts-7)
   ========================== =========================================== ==========================
   check-scan                 PASS, 20 chains, 16,065 flops; 144 spare    16,058 flops
                              flops carry both values, none wrong
   check-capture              PASS, 64 patterns, 983,104 bits, 704 flops  982,656 bits
                              masked, BIST passes after the exit
   check-xprop                PASS                                        PASS
   check-flat-timing          PASS, setup +0.287 ns slow, hold +0.027 ns  +0.312 and +0.010 ns at
                              fast at 6.25 ns; means within 0.043 ns      7.142 ns; within 0.056
                              (slow) and 0.035 ns (fast); capture         and 0.033 ns
                              +21.081 ns; ``scan_en`` into the
                              partitions +21.081 and +1.568 ns
   check-bist-entry           PASS, entry setup +1.322 ns worst; ports    not in the set
                              1.136 and at most 1.487 ns after the edge;
                              reset to ports 7.267 ns at most (slow)
   gatesim-bist-entry         PASS, bist and resets equal to the RTL at   not in the set
                              the budgets; ports low 6.855 ns after a
                              reset at most
   check-power                PASS, idle 8.3%, one channel 28.3% of       7.9%, 27.6% of
                              162.663 mW                                  145.878 mW
   check-ir                   PASS, 0.054% + 0.684% = 0.737%; top within  0.038% + 0.541% = 0.579%
                              its 0.72%
   check-bist                 PASS, 14 of 14, ``mbist_done`` after 5,646  same
                              cycles
   check-floorplan            PASS, 55.95% with 32 groups, channels       the same on the 2.0
                              39.84 um, 16 top groups                     outline
   check-lead-eq_channel      PASS, 0.596 to 0.682 ns                     0.537 to 0.646 ns
   check-lead-urial_eq        PASS, 0.476 to 0.636 ns                     0.494 to 0.689 ns
   check-offgrid              PASS                                        PASS
   check-antenna-urial_eq     PASS, worst 140.6 on 420 gates marked       147.3
   check-antenna-eq_channel   PASS, worst 139.3 on 186 gates marked       138.5
   ========================== =========================================== ==========================

Flat timing and leads
=====================

The flat script's worst slacks and clock means, midway between early and
late, were as follows.

::

   Mode     Corner  Setup WNS  Setup TNS   Hold WNS   Hold TNS  (ns)
   func     slow        0.287      0.000      0.097      0.000
   func     fast        1.586      0.000      0.027      0.000
   shift    slow       26.898      0.000      0.098      0.000
   capture  slow       21.081      0.000      0.097      0.000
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
   u_unpacker.u_sram.g_macro.u_macro               139    0.596    0.640    0.682
   u_fir.u_sram.g_macro.u_macro                    133    0.625    0.653    0.680
   u_correction.u_sram.g_macro.u_macro             164    0.633    0.654    0.674

The output buffers' leads lie partly below the aim of 0.6 ns, inside the
window of 0.44 to 0.76 ns.

BIST entry and reset assertion
==============================

The BIST entry check timed the stream handshakes from the entry condition
at both corners. At the slow corner the port flops are set up with 1.322
to 3.576 ns to spare, ``s_axis_tready`` reaches its port 1.136 ns after
the edge against 3.135 ns, and the worst of ``m_axis_*`` 1.487 ns against
2.435 ns. The core reset reaches the ports 5.245 to 7.267 ns after the pin
falls, against the bound of 10 ns.

With slow corner delays both runs compared every budget sample with the
RTL and found no difference, the bist run over all 17,219 cycles and the
resets run up to cycle 17,610, where the bench's inputs part. The latest
reset values after a fall of ``core_rst_n`` were the following.

.. table:: Latest reset value after a core_rst_n fall, netlist with delays (ns)

   =================== ======== ========
   Port                bist     resets
   =================== ======== ========
   ``s_axis_tready``   4.997    4.868
   ``m_axis_tvalid``   6.726    6.855
   ``m_axis_tlast``    6.847    6.718
   ``m_axis_tdest[1]`` 6.629    6.629
   ``m_axis_tdest[0]`` 6.798    6.798
   =================== ======== ========

The bench's own reset check failed once in the bist run and four times in
the resets run, each time 1.5625 ns after a fall, which the runs record as
the limit of the locked bench under delays (run ``bistentry-2``). The cell
models reported 29 timing check violations in the bist run, 28 of them
within two cycles after E (setup at SRAMs 5.25 to 5.99 ns, at clock gates
5.68 to 5.73 ns and at flops 5.90 to 6.01 ns after E), and 110 in the
resets run. None is judged, and the weakness at BIST entry is the one that
release 2.0 shares.

Power, drop and BIST
====================

``make check-power`` and ``make check-ir`` gave the following, and run
``power-30`` discusses their figures against the limits and estimates.

::

   Run          Window (us)  Cells (mW)  SRAM (mW)  Block (mW)
   workload           65.99     127.592     35.071     162.663
   one_channel        30.43      38.654      7.447      46.100
   idle               24.91      10.624      0.002      10.626
   idle cells / full-load cells:          8.3%  (limit 15%)
   one-channel block / full-load block:   28.3%  (limit 40%)
   eq_channel       0.054       0.80  PASS
   urial_eq         0.684       0.72  PASS
   PASS ir: combined drop 0.737% within 1.60%, each level within its limit

The BIST check ran March SS on all 14 SRAMs of the netlists.
``mbist_done`` rose 5,646 core cycles after ``mbist_en`` with
``mbist_fail`` low, and the bench's note counts 5,647 cycles for the same
rise.

Antennas
========

Neither stricter antenna check found a marker over 180 or at the rule of
200. The top's worst gates stand in the band above ``u_chan2`` (140.6,
first marked on Metal3, at (1953.18, 1416.06) um), and the next, at 139.3,
is the worst gate of the partition's own check, in ``u_chan0``.

::

   gates marked 420, markers 1900           (urial_eq)
   worst metal ratio 140.6
   gates marked 186, markers 808            (eq_channel)
   worst metal ratio 139.3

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

The drop check's shares were seen to fail on two damaged pairs of reports
(run ``power-30``). The bad inputs of the BIST entry checks are those of
runs ``bistentry-1`` and ``bistentry-2``, and those of the other scripts
are unchanged from earlier runs.

Not checked here
================

The scripts ran with the rebuild's eight threads. The earlier set on the closure-30 databases stopped the offgrid and
antenna checks of its first pass when the layouts were redone, and gave
no power or drop figure, so only this run's verdicts stand for those
scripts. The hand-off (``make handoff``), which runs the scan, power, drop
and BIST scripts again on its own views, was not run.
