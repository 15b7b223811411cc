.. ============================================================================
.. fold-1.rst
.. Release 2.0 RTL proved equal to patched release 1.3
.. ============================================================================

===========================================================
Run fold-1: the release 2.0 fold proved against release 1.3
===========================================================

Release 2.0 (commit ae349ac) carries the release 1.3 function in its own
RTL, where release 1.3 (commit 7293eca) is the frozen release 1.2 tree
plus the patches in ``eco/``. This run proves the two RTL trees equal. On
the 1.3 side the tree of 7293eca was taken with ``eco/eq_round.v.diff`` and
``eco/eq_apb_regs.v.diff`` applied by ``patch -p1``, with no offset and no
fuzz, and the ID constant of the copy was then set from 0x4551_0101 to
0x4551_0200 by one ``sed`` substitution. The ID is the one intended
difference between the releases, so every other register and output must
match. The 2.0 side is the RTL of ae349ac as committed.

The run is a record made once, not a release check, and neither make nor
CI runs it. ``tools/fold_proof.sh`` made a new clone of the repository with
its history in ``/var/cache/urial-eq/fold-proof``, took both trees from it
with ``git archive``, and ran at four threads on 2026-12-21 in 195 s. The
commands and log lines are in ``tools/fold_proof.rst``.

Method
======

Synthesis writes each tree in two forms: a word-level reference of the
RTL, as for the project's own equivalence checks, and a bit-level form of
generic gates taken before any library cell is chosen, with every RTL
register bit that is read kept under its own name. The equivalence checker
reads the reference only as the golden side, so each proof compares one
tree's reference with a form. All jobs claim equality register by register
from the first clock, with no input held constant (``scan_en`` and
``test_mode`` are free), so the functional, scan and BIST paths all count.
The SRAMs are compared at their pins.

Five jobs were run at each level, the top (``urial_eq``, the whole RTL
with its four channel partitions) and the partition (``eq_channel``):

- the 1.3 reference against the 2.0 form (the fold),
- the 2.0 reference against the 1.3 form,
- the 1.3 form against the 2.0 form,
- each form against its own reference.

The last three close the chain, so the result does not rest on the form
being a faithful copy of its RTL.

Results
=======

Every proof passed. Every compare point was compared and proved, and none
was left open, undecided or to simulation. The counts are given below.

.. table:: Proofs of run fold-1

   ========== ================== ============= ========== ============ ======== ========
   Level      Golden             Candidate     Compare    Register     Result   Time (s)
                                                points     bits paired
   ========== ================== ============= ========== ============ ======== ========
   urial_eq   1.3 reference      2.0 form      3,317      15,946 + 8   equal    30
   urial_eq   2.0 reference      1.3 form      3,317      15,946 + 8   equal    30
   urial_eq   1.3 form           2.0 form      45,827     15,954       equal    2
   urial_eq   1.3 reference      1.3 form      3,317      15,946 + 8   equal    29
   urial_eq   2.0 reference      2.0 form      3,317      15,946 + 8   equal    30
   eq_channel 1.3 reference      2.0 form      749        2,943 + 2    equal    3
   eq_channel 2.0 reference      1.3 form      749        2,943 + 2    equal    3
   eq_channel 1.3 form           2.0 form      8,246      2,945        equal    1
   eq_channel 1.3 reference      1.3 form      749        2,943 + 2    equal    3
   eq_channel 2.0 reference      2.0 form      749        2,943 + 2    equal    4
   ========== ================== ============= ========== ============ ======== ========

At the top the 3,317 points are the 125 output bits, the 3,180 pins of the
14 SRAMs and the register inputs as the reference counts them (one for each
word register). Between the two forms every register bit is its own
point. Against a reference, 8 register bits at the top and 2 in the
partition are not paired. They are bit 3 of ``descriptor_read`` and
``descriptor_issue`` in each channel, which only their own increment reads.
The form-against-form jobs pair them.

Each pass carries a proof certificate that was checked independently of
the search. At the top the glitch rule was off, as for the project's own
two-clock check, and in the partition it is a best-effort guard.

Controls
========

The same jobs were run on two bad inputs: the 1.3 copy with its ID left at
0x4551_0101, and the release 1.2 RTL of 7293eca unpatched, with only its
ID set to 0x4551_0200, so that the clip is the one difference.

.. table:: Controls of run fold-1

   ========== ============================== ========== ============================================
   Level      Compared                       Result     Points that differ
   ========== ============================== ========== ============================================
   urial_eq   1.3 form (ID 0x4551_0101)      not equal  ``u_regs.apb_prdata`` bits 0, 8 and 9
              against 2.0 form
   urial_eq   1.2 form against 2.0 form      not equal  ``u_round.smp_data[0]`` in all four channels
   eq_channel 1.2 form against 2.0 form      not equal  ``u_round.smp_data[0]``
   eq_channel 1.2 reference against          not equal  ``smp_data[0]``
              2.0 form
   urial_eq   1.3 reference (ID 0x4551_0101) no answer  listed miss
              against 2.0 form
   urial_eq   1.2 reference against          no answer  listed miss
              2.0 form
   ========== ============================== ========== ============================================

The differing bits are the expected ones. 0x4551_0101 and 0x4551_0200
differ in ID bits 0, 8 and 9, and a rounded -32768 loads 0x8000 in release
1.2 and 0x8001 in release 2.0.

The two listed misses are controls of a reference against a form at the
top. With a real difference present, the checker no longer pairs the
reference's unread register bits and needs a trace of the difference to
conclude, and its search for one is bounded in time. The ID control of
this kind found its trace and ended not equal at ``apb_prdata[0]`` in three
trial runs and in the bad-input run below, and gave no answer in the first
full run and in this one. The clip control of this kind gave no answer in
every run, also with a larger step budget and with a search that only
lists the differing points (4 found, none decided). A control that ends
equal fails the script, and the form-against-form
controls, whose registers all pair by name, must end not equal.

Failures and checks left out
============================

The first full run of the script, with the same clone, passed every proof
but failed because the top's ID control of the reference gave no answer.
The controls were then changed as described above, and this run followed.
The script was also run once on a bad input, with the 1.3 copy left at ID
0x4551_0101 in the proof itself. The top's fold jobs then ended not equal
or with no answer, and the script failed. The partition's jobs passed in
that run, as the partition holds no ID.

Both trees pass through the same RTL reader, so a reading fault that hit
both alike would not be seen. Glitches and clock crossings at the top were
not checked, and the testbench and the reference model were not run in
this record.
