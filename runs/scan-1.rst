.. ============================================================================
.. scan-1.rst
.. Spare flops joined to the scan chains of both levels
.. ============================================================================

==================================================
Run scan-1: spare flops in the scan chains
==================================================

1 Cause and fix
===============

In releases 1.2 and 1.3 every input of a spare flop was tied low. The
flop's clear is the inverse of RESET_B, so it sat in reset, outside the
chains, and any logic that an ECO built on it was out of reach of the scan
test. Release 2.0 changes the base layers, so the flops now take part in
scan.

After the groups are placed, each spare flop is put into a chain of its own
clock domain, just ahead of the nearest chained flop of that domain. Its
scan enable is taken from that flop. Its reset is the one that most flops
of the domain take, picked up from the nearest flop on that reset. Only D
stays on a tie, so a group has 22 tied inputs and still four ties. Reset
synchronizer stages take their reset ahead of the test-mode bypass and are
never copied. The partition runs its repair again after the joins, and the
top's placement repair follows them anyway. At the partition's ECO stage the
chain is closed around each spare flop that is removed.

2 Runs
======

The partition was run from the synthesized release 2.0 netlist to global
placement (``make gpl-eq_channel THREADS=4``, about 8 s). The top was run to
detailed placement against the release 1.2 partition database for its
views (``make place-urial_eq URIAL_CHANNEL_DB=...``, 16 s). Both netlists
were written from those databases, and the shift check ran on them
(``make check-scan SCAN_TOP_NETLIST=build/urial_eq/5_dpl.v
SCAN_CHANNEL_NETLIST=build/eq_channel/4_gpl.v``). The reference was the
same stages run at the commit before this work.

.. table:: Partition after global placement, and the top after placement

   ============================== ======================== ========================
   Figure                         Before                   After
   ============================== ======================== ========================
   partition chains 0 to 3        734, 734, 733, 734       742, 742, 741, 742
   spare flops on chains          0 of 32                  32 of 32, 8 a chain
   partition components           21,301                   21,337
   partition design area          577,932 um2              578,344 um2
   partition setup WNS (slow)     +1.05 ns                 +1.05 ns
   top chains 16 to 19            1,300, 1,300, 1,298,     1,304, 1,304, 1,302,
                                  276                      280
   top spare flops on chains      0 of 16                  16 of 16, 4 a chain
   shift check, 20 chains         \-                       PASS, 16,058 flops
   capture check, 64 patterns     \-                       PASS, 982,656 bits
   ============================== ======================== ========================

The partition's second repair inserted 36 buffers in 26 nets and left no
fanout, slew or capacitance violation. Every partition spare took
``func_rst_n`` and ``scan_en``, and the chain neighbours stood 1.9 to
42.7 um away. Lines of ``reports/spare_chains.txt``:

::

   domain _00146_: reset func_rst_n, taken by 431 flops
   domain core_clk: reset core_rst_n, taken by 1 flops
   spare_g09_sg13g2_sdfrbpq_1_0            5.4  u_fir.product\[1\]\[5\]$_DFF_P_                    func_rst_n                   scan_en
   spare_g10_sg13g2_sdfrbpq_1_0            5.5  u_fir.shadow_tap\[8\]\[0\]$_DFFE_PP_               func_rst_n                   scan_en

The nearest flop with a reset was at first the choice, and 24 of the 32
spares then took ``core_rst_n``, which in the gated domain resets only the
SRAM interfaces (about 60 flops) and runs on while BIST holds the
functional reset. The rule became the domain's majority reset.

At the top, the core spares took the ``func_reset_n`` mux (445 flops) and
the APB spares the ``apb_reset_n`` mux (184 flops), both after the bypass.
Of the 16, 12 joined chains 16 to 18 and 4 (groups g01, g02, g03 and g05
beside ``u_regs``) joined chain 19. Their chain neighbours stood 0.7 to
16.0 um away.

In the shift simulation each of the 144 spare flops (32 in each partition
and 16 at the top) carried 41 to 58 zeros and 38 to 55 ones with no wrong
bit, and every chain compared 96 bits with none wrong. The capture check
(``make check-capture``) on the same netlists compared 982,656 bits with no
mismatch, 9,216 more than in release 1.2, which is 144 spares times 64
patterns, and passed the BIST after the exit (171 s).

3 Failures seen
===============

* The partition's chain trace failed on its first run ("chains 0 1 2 3 do
  not reach their scan output"), because it followed buffers only and
  repair had put inverter pairs on chain nets. It now follows them too.
* The trace stopped the stage on the previous 4_gpl database (32 scan flops
  on no chain) and on a copy with a spare flop deleted without re-stitching.
  The removal of two groups from the new 4_gpl database left every chain
  whole, with 30 spares on them.
* The top's trace failed on the release 1.2 top database, 0 of 16 spares on
  chains.
* The floorplan checks caught every new damaged copy of their self-tests,
  17 of 17 in the partition's and 12 of 12 in the final one. Both failed on
  the previous and the release 1.2 layouts.
* ``damage.py spare-reset`` failed the shift check with 4 chains and 20
  spare flops wrong. The tied flop showed 42 zeros, 0 ones and 54 wrong
  bits, and every spare behind it on its chain failed too.
  ``damage.py spare-unchain`` failed the chain trace.

4 Not checked
=============

The layouts were not run past placement. The re-stitching at the ECO stage
was tried only on the 4_gpl database, not on a routed one with hold
buffers on the chains. The top ran against the release 1.2 partition views,
and no sign-off, equivalence or flat timing run was made. The final chain
lengths depend on the groups that the partition's ECO stage keeps, so they
were not measured.
