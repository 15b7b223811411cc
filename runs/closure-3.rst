.. ============================================================================
.. closure-3.rst
.. Whole sign-off of release 1.2 with the extra DRC rules
.. ============================================================================

===================================================================
Run closure-3: one Liberty, the full DRC deck, spares and margins
===================================================================

Release 1.2 reads the PDK's standard-cell Liberty in every step, runs the
PDK's extra DRC rules in the whole sign-off runs, adds spare groups at
both levels and keeps a tenth of three limits in hand. The RTL, the
constraints, the modes and the port budgets did not change. Both levels
were laid out again in the working build at eight threads, on the layouts
of commit ``5bcf9cf``. The whole sign-off command ran with ``--record`` on
the partition. At the top, a run with ``--record`` over every check but
drc came first, so that the recorded figures could be committed before the
release run started, and then the whole run with the extra rules, which
compared its figures with that record. The project's scripts ran on the
same final databases.

::

   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PARTIAL urial_eq (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
   SIGNOFF PASS urial_eq: 31 passed; not applicable: frozen, rebuilt, faults

1 Full DRC deck
===============

The partition's whole run applied 862 KLayout rules, the main and the
extra ones, with no marker. The top's whole run passed its DRC with the
extra rules in 1,656 s.

Before these runs, the extra rules were tried on the release 1.1 GDS of
both levels (``--only drc``). The partition passed in 704 s. The top took
6,166 s and failed one rule, ``metal1_pin_Offgrid``, with 9,216 markers,
2,304 in each partition, all inside the partitions' SRAMs. The kit's SRAM
layouts hold Metal1 pin shapes whose vertices lie off the 5 nm grid: 512
in ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 768 in the 256x48 and 1,024 in
the 256x64 macro, which is 2,304 a partition. The sign-off command takes
the kit's SRAMs as black boxes, and a hardened partition too when the
partition's own run passed on the same GDS. At that try the partition's
run was release 1.1's, without the extra rules, so the top's run checked
inside the partitions. In this run the partition's whole run had passed
the extra rules on the same GDS, and the top's run took the partitions as
black boxes:

::

   PASS  drc          3 of 3 items passed, 1656 s
           note: black boxes, not checked inside: eq_channel (passed in .../signoff_eq_channel/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

A pending row for the off-grid item was in place for this whole run, in
case the item came back. Nothing failed under it, the command noted so,
and the row was removed; no pending row is committed. ``make
check-offgrid`` reads the merged top GDS whatever the sign-off runs took
as black boxes. It found no vertex off the grid outside the kit's SRAMs,
and with nothing set apart it fails with 11,264, the 9,216 of the
partitions and 2,048 of the top's own two 256x64 macros.

2 Spare groups and partition area
=================================

The partition received 32 groups after global placement, one on each
point of a 4 x 8 grid over the logic between its SRAM strips, and the top
16, four beside the registers of each of ``u_regs``, ``u_scheduler`` and
``u_merge`` and four along the band. Each group is 15 cells and 183.3 um2.
Each flop's clock joined its domain's gated clock before the tree was
built: the root gate's output in the partition, ``core_clk`` (14 groups)
or ``apb_clk`` (2) at the top.

The partition's area was recovered in the ECO stage, after antenna and
hold repair, as listed below. The target is 55.95% of the core of
1,052,261 um2, or 588,740 um2.

.. table:: Partition cell area in the ECO stage, SRAMs and spares included

   ======================================= ============ ============= ===========
   Step                                    Cell area    Utilization   Groups
   ======================================= ============ ============= ===========
   before area recovery                    594,944 um2  56.54%        32
   tie cells merged (231 removed)          593,267 um2  56.38%        32
   1,184 cells downsized in four passes    589,588 um2  56.03%        32
   five groups taken out                   588,672 um2  55.94%        27
   ======================================= ============ ============= ===========

Downsizing kept 0.5 ns of setup slack at the slow corner for every cell
and every slew under 0.85 ns on the nominal wires. Most swaps were
``buf_2`` to ``buf_1`` (371), ``inv_2`` to ``inv_1`` (312), ``a21oi_2`` to
``a21oi_1`` (148) and ``inv_4`` to ``inv_2`` (122). Downsizing alone would
have held 18 groups. The groups taken out were 14, 21, 04, 29 and 10,
each the one nearest another at the time. The final floorplan check reads
588,672 um2, 55.94% against 55.95%, with 27 groups in the logic area, and
16 at the top.

3 Margins
=========

.. table:: The three limits kept a tenth in hand

   =========================== =========== =============== =========================
   Figure                      Limit       Release 1.1     Release 1.2
   =========================== =========== =============== =========================
   top drop at full load       0.72%       0.755%          0.581% (VDD), 0.567% (VSS)
   stricter antenna ratio      180         199.8           149.9
   SRAM clock lead, partition  0.44-0.76   0.524-0.649 ns  0.594-0.684 ns
   SRAM clock lead, top        0.44-0.76   0.405-0.746 ns  0.520-0.680 ns
   =========================== =========== =============== =========================

The band's drop was almost all in the 4 um TopMetal1 straps of the three
channels, the only path from the feed points over the partition row up to
the band. Each channel now holds a pair of 12 um straps. The feed points
and the TopMetal2 straps are unchanged. The drop maps before and after are
``doc/urial_eq_drop_map_release11.png`` and ``doc/urial_eq_drop_map.png``.

The stricter antenna ratio of release 1.1 came from nets that the router
left up to its own ratio of 200, since its repair ran only on nets over
it. Both levels now repair the routed nets with a margin, the top with
diodes and bridges at 25%, the partition with bridges alone at 30% (93
nets), which add no cell.

The top's SRAM leads are aimed long on placement estimates, and the ECO
puts a delay cell at each buffer's clock pins, chosen on the extracted
wires (``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1``).

4 Timing
========

The worst slacks of the release 1.2 layouts, from the sign-off runs of
both levels and the flat run, are listed below with those of release 1.1.
Both layouts were repaired on revision 0.1.4, whose cells are slower at
the slow corner (run ``library-1``), and the partition's downsizing used
most of its setup slack above 0.5 ns.

.. table:: Worst slack, release 1.1 and 1.2 layouts, ns

   ============================ ============= =============
   Figure                       Release 1.1   Release 1.2
   ============================ ============= =============
   eq_channel setup, slow       +1.184        +0.395
   eq_channel hold, fast        +0.041        +0.020
   eq_channel capture setup     +26.981       +26.141
   urial_eq setup, slow         +0.408        +0.130
   urial_eq hold, fast          +0.100        +0.045
   urial_eq capture setup       +24.263       +24.135
   flat setup, slow             +0.214        +0.128
   flat hold, fast              +0.019        +0.021
   flat capture setup, slow     +24.177       +21.252
   ``scan_en`` into partitions  +24.177 and   +21.252 and
   (setup, hold)                +0.674        +1.443
   ============================ ============= =============

Two top paths needed the ECO changes of this release. A merge path kept
0.26 ns on the nominal wires and missed by 0.006 ns at sign-off, so the
ECO now times each corner on its scaled extraction. ``s_axis_tready`` kept
0.51 ns at the top's own sign-off but missed by 0.012 ns in the flat run,
whose budget reference falls among the partitions' registers, so the ECO
repairs it against a budget 0.6 ns tighter.

5 Scripts
=========

``make check-scripts`` ran all twelve scripts on the final databases of
both levels and passed. Its results are listed below.

.. table:: Project scripts on the closure-3 databases

   ========================== ==============================================================
   Script                     Result
   ========================== ==============================================================
   check-scan                 PASS, 20 chains, 15,914 flops, spare flops left out by rule
   check-capture              PASS, 64 patterns, 973,440 bits compared, 704 flops masked,
                              BIST passed after the exit
   check-xprop                PASS
   check-flat-timing          PASS, setup +0.128 ns slow, hold +0.021 ns fast; capture
                              +21.252 ns; scan_en into the partitions +21.252 and +1.443 ns
   check-power                PASS, idle 8.3%, one channel 27.9% of 150.051 mW
   check-ir                   PASS, 0.035% + 0.581% = 0.616%
   check-bist                 PASS, all 14 SRAMs
   check-floorplan            PASS, 55.94% with 27 spare groups, 16 at the top, channels
                              39.84 um
   check-lead-eq_channel      PASS, 0.594 to 0.684 ns
   check-lead-urial_eq        PASS, 0.520 to 0.680 ns
   check-offgrid              PASS, no vertex off the 5 nm grid outside the kit's SRAMs
   check-antenna-urial_eq     PASS, worst metal ratio 149.9, no marker over 180
   ========================== ==============================================================

The first ``check-power`` of this run read a nominal top SPEF left from
an earlier top layout, since the GDS target does not extract it, and gave
2,050 warnings of nets not found while it passed. The SPEF was extracted
again from the final database and ``check-power`` ran again; the figures
above are that second run's. ``check-ir`` takes the top's drop from its
run over every check but drc, whose verdict reads PARTIAL.
