.. ============================================================================
.. spef-corners-1.rst
.. Corner parasitics, flat timing and SRAM clock leads
.. ============================================================================

=====================
Run spef-corners-1
=====================

1 Cause
=======

Sign-off times the slow corner on maximum RC and the fast corner on minimum
RC, but each layout flow wrote one nominal SPEF, and the flat timing of both
levels read that file at both corners. The top's SRAM clock lead had only
been read on placement estimates (0.59 ns at the tree).

The partition's whole sign-off run (``build/signoff_eq_channel``) shows how
its corners are made. Its extraction script reads the final database, sets
the PDK's resistance per cut and extracts once with the only model of the
PDK's rules. The three corner files then differ from that nominal SPEF in
their capacitance unit alone:

::

   typ_1p20V_25C.spef     *C_UNIT 1 PF
   slow_1p08V_125C.spef   *C_UNIT 1.12 PF
   fast_1p32V_m40C.spef   *C_UNIT 0.88 PF

Every capacitance, coupling included, is therefore scaled by 1.12 or 0.88,
and the resistance is kept.

2 Fix
=====

``make spef-eq_channel`` and ``make spef-urial_eq`` extract each level's
final DEF in a session a corner, with the PDK's rules and cut resistance,
and scale the capacitance by the corner's factor before the SPEF is written.
The nominal SPEF and the final stages are unchanged. Against sign-off's own
corner files of the partition, every net agrees within 0.001% and the
resistance exactly.

The top's corner files are extracted in the same way as the partition's.
The top's nominal SPEF comes from the router's extraction. On the final
top it differs from this extraction by -8% to +25% on nets above 5 fF
(``net290`` +25%, median +2%) and by +1.5% in total capacitance.

``make check-flat-timing`` now reads the slow files at the slow corner and
the fast files at the fast corner, writes them first and fails when one is
missing. ``make check-lead-urial_eq`` reads the output buffers' clock lead
at the slow corner on the top's slow SPEF, and ``make
check-lead-eq_channel`` now extracts the partition at the slow corner too.
Both lead checks run in ``make check-scripts``.

3 Results
=========

All figures were taken on 2026-12-20 from the same final layouts: the
partition of its rebuild (DEF md5 ``c8a527a290b8``, whose sign-off passed)
and the top of that rebuild (DEF md5 ``ec2becc2787c``). The top's nominal
SPEF was written by the top's extraction script into ``build/h4``, because
the final folder held none yet.

The flat figures moved as the following table shows, worst over the three
modes.

.. table:: Flat timing by parasitics

   ============================================ ========== ========== ========== ==========
   Parasitics                                   Setup slow Setup fast Hold slow  Hold fast
   ============================================ ========== ========== ========== ==========
   nominal SPEF of each flow at both corners    +0.542 ns  +2.358 ns  +0.086 ns  +0.037 ns
   nominal, top extracted as sign-off does      +0.572 ns  +2.355 ns  +0.086 ns  +0.037 ns
   corner SPEF of each level                    +0.183 ns  +2.368 ns  +0.108 ns  +0.019 ns
   ============================================ ========== ========== ========== ==========

The worst setup path runs from ``u_mbist.bist_mode`` across the band into
``u_chan0/u_fir.u_sram.bist_write`` in every row. It spends about 3.9 ns
in the top, through two sg13g2_buf_2 that each drive 0.13 to 0.16 pF, and
12% more capacitance costs it 0.39 ns. The worst fast hold moves
from ``bist_address[0]`` to ``cfg_command_wdata[40]``, both into the
correction SRAM of a partition. The check passes with every corner file.

The leads at the slow corner on the slow SPEF are given below. The window is
0.4 to 0.8 ns.

.. table:: SRAM clock lead, final layouts

   ============================================= ===== ======== ======== ========
   SRAM                                          Flops Minimum  Mean     Maximum
   ============================================= ===== ======== ======== ========
   u_unpacker.u_sram.g_macro.u_macro             139   0.569 ns 0.611 ns 0.641 ns
   u_fir.u_sram.g_macro.u_macro                  133   0.569 ns 0.600 ns 0.649 ns
   u_correction.u_sram.g_macro.u_macro           164   0.524 ns 0.549 ns 0.589 ns
   u_merge.g_bank[0].u_buffer.g_macro.u_macro    439   0.574 ns 0.660 ns 0.792 ns
   u_merge.g_bank[1].u_buffer.g_macro.u_macro    439   0.565 ns 0.650 ns 0.783 ns
   ============================================= ===== ======== ======== ========

The partition's leads are 12 to 23 ps longer than on the nominal extraction
(0.507 to 0.629 ns). Of each output buffer's 439 flops, the 64 that capture
its read data lead by 0.615 to 0.672 ns (mean 0.649 ns) and 0.613 to
0.656 ns (mean 0.628 ns). The other 375 launch into the buffer, and the
latest of them sets the maximum, 8 ps inside the window. The tree aims only
the capture flops at 0.6 ns.

The self-tests failed as they must. With each buffer's clock on a capture
flop's leaf net, the top's leads read -0.057 to 0.161 ns, and the partition's
-0.068 to 0.021 ns. ``make check-flat-timing
TIMING_TOP_FAST_SPEF=build/h4/missing.spef`` failed with ``inputs missing``.

4 Not checked
=============

The top's whole sign-off had not run on this layout, so its corner files
were compared with sign-off's only through the partition. Power and the
top's Liberty views still read the nominal SPEF. The top may be rebuilt
after this run, and the figures hold for the DEF named above.
