.. ============================================================================
.. README.rst
.. Release 3.2 patches against the 3.0 sources
.. ============================================================================

============================
Urial-EQ release 3.2 patches
============================

1 Design
========

Release 3.2 is a metal-only ECO of the top on release 3.0, whose RTL, model,
testbench and vectors stay unchanged in the repository. The partition keeps
its 3.0 layout. The function of release 3.2 is kept here as unified diffs
against the 3.0 files, one a file.

At BIST entry (edge E, at which ``func_hold`` rises) the functional clear
reaches ``cfg_ack``, the channels' busy bits and the register read data up
to 10.2 ns after E at the slow corner, so the core side of the register unit
sampled them unsettled at E+1. The register ``entry_settle`` on the core
reset loads ``func_entry`` and so is high exactly in the cycle from E to
E+1. In that cycle no register access is taken and an access in
``CORE_RELEASE`` waits, so the unit decides at E+2 on settled inputs.
``CORE_CFG`` and a coefficient capture cannot occur in that cycle, because
the BIST request aborts any access that waits for a partition at E.

As the block leaves BIST, ``bist_active`` falls with ``func_hold``, and the
functional reset synchronizer holds CTRL, ERROR, RANGEn and DROPSn for two
more core cycles. Release 3.0 took a write in those cycles, ended it OKAY
and lost it. ``entry_settle`` also loads ~(``func_reset_next`` |
``hold_next``), the values of the functional reset and of ``func_hold``
after the next edge, so it is high in exactly those two cycles too, and an
access waits through them and is carried out once the registers are free.
During BIST ``bist_active`` is high, and accesses are refused with PSLVERR
as before. The synchronizer gives its first stage as ``rst_n_next`` and the
BIST controller gives ``hold_next``.

``make eco-src`` copies the 3.0 RTL, model and testbench to
``build/eco/src/``, applies every patch and writes the vectors again with the
patched model. It fails when a patch applies with fuzz or an offset, or not
at all, and then leaves no copy. The three vector files must equal the 3.0
ones, and the patched model's own cases must pass on the copy.
``build/eco/src/patches.txt`` holds the checksums of the patches and the 3.0
files that were used.

2 Patches
=========

The patches are listed below.

.. table:: Patches

   ====================== ===================================================================
   Patch                  Change
   ====================== ===================================================================
   urial_eq.v.diff        ``entry_settle`` loads ``func_entry`` | ~(``func_reset_next`` |
                          ``hold_next``) on the core reset and goes to the register unit
   eq_apb_regs.v.diff     ``take`` is 0 and ``CORE_RELEASE`` waits while ``entry_settle`` is
                          high, ID reads 0x4551_0302
   eq_reset_sync.v.diff   output ``rst_n_next``, the first stage
   eq_mbist.v.diff        output ``hold_next``, ``func_hold`` after the next edge
   urial_eq_model.py.diff ID 0x4551_0302
   test_model.py.diff     the model's ID case expects 0x4551_0302
   urial_eq_tb.sv.diff    the testbench expects ID 0x4551_0302 and has the run
                          ``bist_exit``
   ====================== ===================================================================

3 Timing change
===============

A register access that would be taken at E+1 is taken at E+2, and an access
in ``CORE_RELEASE`` at E+1 leaves it at E+2. As the block leaves BIST, an
access that would be taken while the functional reset still holds the
registers waits up to two core cycles. Each is answered on the APB bus up to
that many core cycles later than on release 3.0 (interface datasheet,
Section 7.1). Every other cycle of the ports is that of release 3.0.

4 Layout
========

The patch script ``flow/eco/urial_eq.tcl`` rewires ten spare cells of the
top's groups g12, g08 and g03 on Metal1 to Metal4, and ``make eco-urial_eq``
routes the 30 edited nets with every other wire held. The cells are listed
below.

.. table:: Spare cells of release 3.2

   ================================ ===========================================================
   Cell                             Function
   ================================ ===========================================================
   ``spare_g12_sg13g2_sdfrbpq_1_0`` ``entry_settle``, clear moved to ``func_hold``'s core reset
   ``spare_g12_sg13g2_nor2_1_0``    ``func_entry`` from ~``hold_entry`` and ``test_mode``
   ``spare_g12_sg13g2_nand2_1_0``   ~``func_entry``, both inputs on ``func_entry``
   ``spare_g12_sg13g2_o21ai_1_0``   ``entry_settle``'s data input from the synchronizer's first
                                    stage, ``func_hold``'s data input and ~``func_entry``
   ``spare_g08_sg13g2_mux2_1_0``    ~``req_sync`` or ``entry_settle`` into the take gate
   ``spare_g12_sg13g2_mux2_1_0``    a held-command decode held at 0 in the busy term of
                                    ``CORE_ACK``'s decision
   ``spare_g12_sg13g2_inv_1_1``     ~``core_state[1]``
   ``spare_g12_sg13g2_nor2_1_1``    ``core_state[1]`` held at 0 in ``CORE_RELEASE``'s exit
   ``spare_g03_sg13g2_a21oi_1_0``   ~(d1 | (ID word & local read strobe)) for ``apb_prdata[1]``
   ``spare_g03_sg13g2_inv_1_0``     the new data input of ``apb_prdata[1]``
   ================================ ===========================================================

The busy term's hold does not change the function, because that term
decides nothing once ``take`` is 0. It removes the busy bits' path there, so
that static timing sees no such path into E+1.

The exit term enters through ``entry_settle``'s data input, so the take
path stays that of release 3.1. Forms that gated ``take`` with
combinational terms of ``func_hold`` or of the functional reset tree failed
setup into ``u_regs.resp_data`` (run ``eco-32``).

5 Checks
========

``make signoff-eco-urial_eq`` signs off the ECO top with
``signoff/urial_eq_eco.toml``, which proves the ECO netlist against the
patched RTL synthesized again and holds the ECO to its start layout in its
``[frozen]`` table. ``make check-scripts-eco`` runs every project script on
the ECO top and the 3.0 partition. There ``make check-bist-clear`` takes
``entry_settle`` = 1, no ``CORE_CFG`` decode and ``cfg_req`` = 0 as values of
the cycle from E to E+1. ``make check-eco-entry`` asserts all three in that
cycle on the 3.0 RTL, the patched RTL and the ECO netlist, where a
coefficient access and STATUS or BIST_FAIL reads are swept across BIST
entry. ``make compare-ports-eco`` compares the ports of every testbench run
on the patched RTL with those on the 3.0 RTL.

The run ``bist_exit`` writes CTRL and a RANGEn at each core cycle from the
fall of ``mbist_en`` to past the release of the functional reset, each
after a whole March run. ``make check-bist-exit`` runs it on the patched RTL
and on a copy with the ``entry_settle`` of release 3.1, and passes only if
the first passes and the second loses a write that ended OKAY.
``make check-bist-exit-netlist`` runs it on the ECO top with the 3.0
partition, without delays. The sign-off command's bench takes at most 12
runs, so ``bist_exit`` stays out of the configuration's run list, the
delayed set and the port comparison.
