.. ============================================================================
.. README.rst
.. Release 1.3 patches against the frozen sources
.. ============================================================================

============================
Urial-EQ release 1.3 patches
============================

1 Design
========

Release 1.3 is a metal-only ECO on release 1.2, whose RTL, model, testbench
and vectors stay unchanged in the repository. The function of release 1.3 is
kept here as unified diffs against those frozen files, one a file. The
Urial-EQ interface datasheet gives both releases in Sections 5.4 and 13.

``make eco-src`` copies the frozen RTL, model and testbench to
``build/eco/src/``, applies every patch and writes the vectors again with the
patched model. It fails when a patch applies with fuzz or an offset, or not
at all, and then leaves no copy. The configuration and input vectors must
equal the frozen ones, and the patched model's own cases must pass on the
copy. ``build/eco/src/patches.txt`` holds the checksums of the patches and
frozen files that were used.

2 Patches
=========

The patches are listed below.

.. table:: Patches

   ====================== ===================================================================
   Patch                  Change
   ====================== ===================================================================
   eq_round.v.diff        a rounded -32768 or below gives 0x8001, selected ahead of the output
                          register's enable
   eq_apb_regs.v.diff     ID reads 0x4551_0101
   urial_eq_model.py.diff output clipped to [-32767, 32767], ID 0x4551_0101
   test_model.py.diff     model cases of the symmetric range, the tie at -32767.5 among them
   urial_eq_tb.sv.diff    symmetric range and ID in the bench's model, a ``+vector_dir``
                          plusarg for the vector folder, and the ``eco_cases`` run
   ====================== ===================================================================

3 Directed cases
================

The ``eco_cases`` run of the patched testbench streams one segment of a
constant sample into every channel for each case and prints one line a case,
such as ``ECO-CASE ch2 neg32768 PASS got=8001 exp=8001``. The run fails if
any case fails. The values -32768 + 2^k (k from 1 to 14) are guards, because
a rounded -32768 differs from each of them in one of bits 14 to 1 alone, and
a missed or crossed tap of that bit would clip it. ``make check-eco-cases``
runs the cases on a top netlist and a partition netlist
(``CASES_TOP_NETLIST``, ``CASES_CHANNEL_NETLIST``) and compares the failing
cases with those of the release named by ``CASES_EXPECT``. The cases are
listed below.

.. table:: Directed cases

   ==================== ======================== ============ ============ ============
   Case                 Rounded value            Release 1.3  Release 1.2  Fails on 1.2
   ==================== ======================== ============ ============ ============
   neg32768             -32768                   0x8001       0x8000       yes
   negtie               -32767.5, to even        0x8001       0x8000       yes
   neg32769             -32769                   0x8001       0x8000       yes
   negwidest            -720,874                 0x8001       0x8000       yes
   neg32767             -32767                   0x8001       0x8001       no
   pos32767             32767                    0x7FFF       0x7FFF       no
   pos32768             32768                    0x7FFF       0x7FFF       no
   poswidest            720,896                  0x7FFF       0x7FFF       no
   neg32766 to neg16384 -32768 + 2^k, k 1 to 14  unclipped    unclipped    no
   id                   ID read                  0x4551_0101  0x4551_0100  yes
   ==================== ======================== ============ ============ ============
