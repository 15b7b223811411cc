.. ============================================================================
.. equiv-30.rst
.. Retimed RTL proved against release 2.0 unit by unit
.. ============================================================================

=================================================================
Run equiv-30: the retimed RTL against release 2.0, unit by unit
=================================================================

1 Result
========

The retimed RTL of release 3.0 (commit 6c19157) was checked against the
release 2.0 RTL (commit 1822ed1, with its ID constant set to 0x4551_0300
in a copy) by the equivalence tool, one unit at a time, as design review
R30 and the specification, Section 15.7, ask. The four units whose
next-state functions did not change were proved register by register.
Of the units whose next-state functions changed, the scheduler and the
merge were proved from reset. The tool made no sequential proof of the
register unit or of the top, whose searches ended with no answer, so both
rest on simulation. The register unit failed the one-to-one proof at
``resp_data`` alone, and in the state that the specification names. Every
control ended not equal.

The run is a record made once, like run ``fold-1``, and neither make nor
CI runs it. ``tools/equiv_proof.sh`` took both trees with ``git archive``
from a clone of the repository with its history, made new in
``/var/cache/urial-eq/equiv/clone-30`` by the first full run (Section 7),
and ran 44 jobs at four threads each,
three units side by side, on 2026-12-21 from 13:23:02 to 14:03:32 UTC
(2,430 s) with the script of commit 4bb7553. The jobs alone add up to
4,417 s. The script ended with ``PASS equiv-proof: every job ended as its
class wants, 2 units not proved``. The commands and log lines are in
``tools/equiv_proof.rst``.

2 Method
========

Units are classed by whether any next-state function changed (design
review R30), not by their flop count. The classes and the claims are
given in the following table.

.. table:: Units and their classes

   ============== ======================================= ==================================
   Unit           Change since 1822ed1                    Claim
   ============== ======================================= ==================================
   eq_channel     none                                    register by register
   eq_sync        none                                    register by register
   eq_reset_sync  none                                    register by register
   eq_mbist       output ``hold_entry`` added (R28), no   register by register, with
                  next-state function changed             ``hold_entry`` left out
   eq_scheduler   change 3 and R28                        from reset
   eq_merge       changes 1 and 2 and R28 (+7 flops)      from reset
   eq_apb_regs    change 4                                register by register, which must
                                                          fail, and from reset
   urial_eq       R28 (``func_entry``), and the units     from reset, with ``eq_channel``
                  above                                   and ``eq_apb_regs`` as boxes
   ============== ======================================= ==================================

Synthesis writes each tree in two forms, a word-level reference and a
bit-level form with every RTL register bit that is read kept under its own
name, as in run ``fold-1``. The equivalence tool reads a reference only as
the golden side. For every proved unit five jobs close a chain: each
release's reference against the other's form, the two forms against each
other, and each form against its own reference. A claim from reset leaves
the registers free, holds every reset of the unit for one clock and then
compares the ports and the SRAM pins on every later clock. In the
scheduler and merge jobs ``func_entry`` is held at 0, and at the top
``test_mode`` and ``scan_en`` are held at 0. The SRAMs and the boxes are
compared at their pins.

3 Results
=========

Every proof of the four unchanged units and of the scheduler and merge
passed, with every compare point compared and proved and none left open.
The counts are given below, one row for the fold (the 2.0 reference
against the 3.0 form) and one for the two forms. The other jobs of each
chain gave the same counts and also passed.

.. table:: Proofs of run equiv-30

   ============== ============ ============= ============ ============ =========== ========
   Unit           Claim        Job           Compare      Register     Result      Time (s)
                                             points       bits, 2.0
                                                          and 3.0
   ============== ============ ============= ============ ============ =========== ========
   eq_channel     register by  fold          749 of 749   2,945        equal       4
                  register     forms         8,246 of     2,945        equal       2
                                             8,246
   eq_sync        register by  fold          1 of 1       2            equal       0
                  register     forms         7 of 7       2            equal       1
   eq_reset_sync  register by  fold          1 of 1       2            equal       0
                  register     forms         7 of 7       2            equal       0
   eq_mbist       register by  fold          33 of 33     53           equal       0
                  register     forms         192 of 192   53           equal       0
   eq_scheduler   from reset   fold          369 of 369   857, 857     equal       2
                               forms         2,940 of     857, 857     equal       3
                                             2,940
   eq_merge       from reset   fold          638 of 638   2,794,       equal       213
                                                          2,801
                               forms         9,020 of     2,794,       equal       173
                                             9,020        2,801
   eq_apb_regs    register by  forms         1,514 of     458          not equal   0
                  register                   1,514                     (wanted)
                  from reset   fold          none         458, 458     no answer   1,258
   urial_eq       from reset   fold          none         3,716,       no answer   2,412
                                                          3,723
   ============== ============ ============= ============ ============ =========== ========

Against a reference the points are the outputs, the SRAM pins and one
register input for each word register, and between two forms every
register bit is its own point. From reset only the outputs and the SRAM
and box pins are points: 369 outputs in the scheduler, 74 outputs and
564 SRAM pins in the merge, and 125 outputs and 1,661 box pins at the
top. Each pass carries a proof certificate that was checked apart from
the search. The register-by-register jobs of the scheduler and the merge
(the 2.0 reference against the 3.0 form) ended with no answer, because
their registers do not pair, so neither passed, as a changed unit must
not.

The searches from reset of the register unit and the top ended with no
answer when their share of the budget ran out, after 1,258 s and 2,411 s.
They found neither a relation between the registers nor a trace of a
difference. These are failed proofs, not passes, and the summary lists
both units as resting on simulation. Each side of both units was still
proved equal to its own form, the register unit with 140 points and the
top with 1,786.

4 Register unit
===============

Between the two forms, with every register paired by name, the register
unit ended not equal at all 64 bits of ``resp_data`` and at no other
point. The first difference lies in a state where ``cfg_req`` is set
outside CORE_CFG, in which release 3.0 loads the word and release 2.0
holds it. To reach the state of the specification, a copy of the 3.0
unit whose capture takes only the held channel's ``cfg_req`` bit in
CORE_CFG was proved against the 2.0 form. It again differed at the 64
bits of ``resp_data`` alone, in the state below.

::

   paired-forms  resp_data[0]  core_state -0- cfg_req 1--- cfg_ack 1--- hold_coef_channel 11 (CORE_IDLE or CORE_WAKE or CORE_ACK), recorded
   paired-held   resp_data[0]  core_state 010 cfg_req 00-- cfg_ack 1-00 hold_coef_channel 11 (CORE_CFG), as specified

Vectors are written with the highest bit first, and ``-`` marks a bit that
the difference does not rest on. With channel 3 held, ``core_state`` in
CORE_CFG, ``cfg_req[3]`` at 0 and ``cfg_ack[3]`` at 1, release 2.0 loads
the partition's word and the copy holds ``resp_data``. Both states are
unreachable. The first needs ``cfg_req`` out of step with ``core_state``,
which the core side never lets happen. The second needs the held channel
to move in CORE_CFG, which only the APB domain prevents.

5 Resting on simulation
=======================

The items below are not covered by a passing proof of this run. Each is
covered by the port comparison of every testbench run against release 2.0
(``make compare-ports``, runs ``compare-2`` to ``compare-6``) and by the
targeted tests of ``make retime-tests`` (run ``bench-31``).

.. table:: Items resting on simulation

   ============================ ============================================ ===============================
   Item                         Reason                                       Simulation
   ============================ ============================================ ===============================
   ``eq_apb_regs``, whole unit  change 4 differs from release 2.0 in states  ``compare-5`` and
                                that only the APB domain makes unreachable,  ``compare-6``, and ``bench-31``
                                so the one-to-one proof fails there, and the runs cfg_reset and cfg_abort
                                search from reset gave no answer             (access, APB reset and abort in
                                                                             CORE_CFG)
   ``urial_eq``, the top's own  the search from reset gave no answer         ``compare-6``, and ``bench-31``
   logic and the units together                                              runs bist_entry and
                                                                             bist_entry_test_mode
   ``func_entry`` at 1 in the   held at 0 in the unit proofs, and the top's  ``compare-6``, and ``bench-31``
   scheduler and merge (BIST    proof gave no answer                         run bist_entry
   entry, R28)
   ``eq_mbist``'s               left out of the unit proof                   ``compare-6``, and ``bench-31``
   ``hold_entry`` output                                                     run bist_entry
   ``test_mode`` high at the    held at 0 at the top                         ``bench-31`` run
   top                                                                       bist_entry_test_mode
   ============================ ============================================ ===============================

6 Controls and bad input
========================

Each control is a copy of release 3.0 with one real difference, given to
a job of its class. All four ended not equal, as required.

.. table:: Controls of run equiv-30

   ============== ============ ===================================== ============== ==========================
   Unit           Claim        Copy                                  Result         Points that differ
   ============== ============ ===================================== ============== ==========================
   eq_channel     register by  ``smp_data <= 16'h8000`` in           not equal      ``u_round.smp_data[0]``
                  register     ``eq_round.v`` (forms)
   eq_scheduler   from reset   ``lane_leaves_new`` without           not equal      ``s_axis_tready``
                               ``credit_next_held``
   eq_merge       from reset   prefetch tail stepping on every push  not equal      ``m_axis_tdata[0]``
   urial_eq       from reset   the scheduler copy above at the top   not equal      ``s_axis_tready``
   ============== ============ ===================================== ============== ==========================

After the run the script was run on a bad input, with the 2.0 copy given
ID 0x4551_0200 (``EQUIV_ID=4551_0200``, register unit only). Its jobs then
differed at ``apb_prdata[8]`` besides ``resp_data`` (65 points), the
register state check failed on both one-to-one jobs, the search from
reset ended not equal at ``apb_prdata[8]``, and the script exited 1 with
``FAIL equiv-proof: a job did not end as its class wants``.

7 Changes before the run
========================

Trial runs of the script as first committed (be9d424), one unit at a
time, passed but did not give the record that design review R30 asks for.
The register unit's first difference lay in a state other than the
specification's, only 16 of its differing points were listed, so a
difference outside ``resp_data`` could have gone unseen, and the units ran
one after the other. The script was changed (8b3b6d8) and run in full
from 12:21:20 to 13:03:07 UTC (2,507 s). That run gave the results of
this record job for job, but it closed on a bare ``PASS equiv-proof``
although two searches had given no answer. The script now marks such a
search ``no answer, on simulation``, lists its unit and counts it in the
closing line (4bb7553), and run ``equiv-30`` was made again with it. The
figures of the three stages are compared below.

.. table:: Trials and first run against run equiv-30

   ============================= ================ ================== ==================
   Figure                        Trials (be9d424) First run          Run equiv-30
                                                  (8b3b6d8)          (4bb7553)
   ============================= ================ ================== ==================
   register unit, points listed  16 of 64         64 of 64, all      64 of 64, all
                                                  ``resp_data``      ``resp_data``
   register unit, failing state  not recorded     CORE_CFG, held     CORE_CFG, held
                                                  channel's          channel's
                                                  ``cfg_req`` 0 and  ``cfg_req`` 0 and
                                                  ``cfg_ack`` 1      ``cfg_ack`` 1
   units without a proof         shown as         shown as           listed as resting
                                 ``not-proved``   ``not-proved``     on simulation
   wall time of all units        about 4,300 s,   2,507 s, three     2,430 s, three
                                 one unit after   units at once      units at once
                                 another
   ============================= ================ ================== ==================

8 Failed or not checked
=======================

The sequential proofs of ``eq_apb_regs`` and ``urial_eq`` failed with no
answer, and both units rest on simulation as listed in Section 5. Both
searches suggested that the claim may hold if registers without a reset
may power up as chosen after the reset. Both jobs of the first run were
therefore run again by hand with that weaker claim and a budget of
1,800 s, and both again ended with no answer (share used up at 1,188 s
and 1,262 s). A larger budget does not fit the run's wall time and was
not tried.

Glitches and clock crossings were not checked in the register unit or at
the top, where the glitch rule is off, and in the other units it is a
best-effort guard. Both trees pass through the same RTL reader, so a
reading fault that hit both alike would not be seen. The layouts, the
testbench and the retiming bench were not run in this record.
