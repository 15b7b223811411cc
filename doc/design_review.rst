.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=======================
Urial-EQ design review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Every fault below was shown with a failing case, and the plan was
fixed before the RTL was written. The last column names the testbench run
(``+test=NAME``) or the flow check that covers each fix.

.. table:: Review findings

   ==== ========================================== ======== ============================================== ==========================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==========================
   R1   TDEST read on the first beat only: a       serious  TDEST read on every beat, packets of channels  workload (FIGURE msps),
        segment holds the stream to TLAST, one              interleave beat by beat, packet state per      whole_segments
        partition is fed, about 420 MS/s                    channel
   R2   coefficient write to a stopped partition   serious  the registers unit raises wake three cycles    registers
        after reset never acknowledges, PREADY              before the request and holds it to the
        stays low                                           acknowledge; PSLVERR when enabled or busy
   R3   credits returned after the gate closed are serious  the gate's enable register takes wake or the   backpressure, latency
        lost, the channel stalls for ever                   partition's own activity, credits below 128
                                                            included
   R4   sample credits overflow a FIFO counted in  serious  credits count beats, 128 a channel             backpressure
        beats: 532 beats into 512 entries
   R5   output beats straddle input beats, latency serious  D a multiple of 4 and at least W, raised       latency, registers
        52 cycles, unbounded for a lone beat                otherwise with a sticky bit; wake in the
                                                            budget (38 of 48)
   R6   BIST entry breaks the macro's A_BIST_EN    serious  A_BIST_CLK tied to A_CLK; traffic stopped,     bist
        rule while A_MEN is high                            logic held in reset, one idle cycle each side
   R7   east SRAMs turned R90 press 452 pins       serious  west strip R90, east strips R270               floorplan check, layout
        against the boundary                                                                               picture
   ==== ========================================== ======== ============================================== ==========================

2 Second review
===============

A second reading of the plan found four more cases. Each was settled in the
interface datasheet before the units concerned were written.

.. table:: Second review

   ==== ========================================== ======== ============================================== ==========================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==========================
   S1   a channel disabled in mid-segment drains,  serious  enable sampled at a segment's first beat and   registers
        a coefficient access is allowed, and the            kept to TLAST; an open packet or a held beat
        rest of the segment meets it on the                 makes the channel busy, so the access gets
        single-port SRAM or loses its TLAST                 PSLVERR
   S2   an APB reset during a core access clears   serious  command, address and data held in flops that   resets
        the held address while the core samples             the APB reset does not clear; no new request
        it, or a stale acknowledge answers the              until the acknowledge of the old one has
        next access                                         fallen
   S3   a range written with segments queued is    serious  range sampled with the segment's first beat    registers
        applied to segments accepted before it              and carried with it to the partition
   S4   an asynchronous core reset during an SRAM  moderate the datasheet states that a core reset leaves  resets
        access disturbs stored coefficients, and            the coefficients undefined and that they must
        nothing flags it                                    be reloaded; the testbench reloads them
   ==== ========================================== ======== ============================================== ==========================
