.. ============================================================================
.. eq_channel-final-1.rst
.. First extracted timing of the routed channel partition
.. ============================================================================

==========================================
Run eq_channel-final-1: extracted timing
==========================================

1 Result
========

The first routed partition met setup with 1.48 ns to spare, but the flow's
own extraction missed hold into the SRAMs, and the correction SRAM's clock
led its flops by less than the 0.4 ns that the lead check allows.

::

   macro                                     flops      min     mean      max
   u_correction.u_sram.g_macro.u_macro         164    0.382    0.428    0.450
   SRAM clock lead outside 0.4 to 0.8 ns: u_correction.u_sram.g_macro.u_macro

            0.956 ^ u_correction.u_sram.g_macro.u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
   1.021    1.977   library hold time
           -0.316   slack (VIOLATED)

All 134 failing hold ends were SRAM inputs (``A_DIN`` mostly, a few
``A_BIST_DIN`` and ``A_BIST_ADDR``), whose macros need about 1 ns of input
hold at the slow corner. The ECO round that followed found nothing to mend.

2 Cause
=======

The first sign-off run, on a later layout of the same flow, passed every
slack item, with +0.25 ns of hold into the correction SRAM where the flow
read -0.22 ns. On that layout three extractions were compared at the slow
corner.

.. table:: Hold into the correction SRAM by extraction

   ============================================= ============ ===========
   Parasitics                                    Hold slack   Mean lead
   ============================================= ============ ===========
   the router's own extraction                   -0.22 ns     0.536 ns
   OpenROAD, kit via resistance, from the DEF    +0.21 ns     0.686 ns
   sign-off (nominal capacitance times 1.12)     +0.25 ns     0.702 ns
   ============================================= ============ ===========

The router's extraction put the macro clock 0.6 ns earlier than the others,
and the lead 0.15 ns shorter, so the flow chased hold misses that sign-off
does not see. The platform's RC settings also give each via 2 ohm, a tenth
of the kit's value that sign-off sets. The ECO round missed the failures
because an incremental route drops the extracted values, and its repair ran
on placement estimates.

3 Fix
=====

Estimates take the kit's via resistance, and the routed stages are timed on
a SPEF that OpenROAD extracts from a DEF as sign-off does. The branches aim
at 0.6 ns again. A first try that aimed at 0.7 ns and guarded hold into the
SRAMs with 0.4 ns of uncertainty (314 hold buffers) only covered the
disagreement and was dropped. The ECO reads the SPEF again inside the
incremental session.

The before column is read on the router's extraction and the after column
on the OpenROAD extraction of the final layout, whose fast-corner hold is
+0.057 ns.

.. table:: Before and after, slow corner

   ================================= ============ ============
   Figure                            Before       After
   ================================= ============ ============
   lead, correction SRAM (mean)      0.428 ns     0.532 ns
   hold WNS                          -0.316 ns    +0.120 ns
   setup WNS                         +1.483 ns    +1.241 ns
   ================================= ============ ============

4 Not checked
=============

The extraction in the flow is nominal at both corners, while sign-off scales
capacitance by 1.12 and 0.88, so the flow's slack differs from sign-off's by
some tens of picoseconds.
