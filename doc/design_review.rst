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

3 Release 1.1 review
====================

The plan for release 1.1, which adds scan capture and the test hand-off, was
read in the same way. Four serious cases were shown, and each is covered by a
sign-off run or a project check as listed below. The one case of lesser weight
is listed last.

.. table:: Release 1.1 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R8   the full-load power window named at the    serious  both levels' configurations name the steady    sign-off power and ir at both
        top alone leaves each partition copy at             full-load window from two FIGURE lines of the  levels, before and after in
        its whole-run power, so the top stays near          workload run                                   run closure-2
        120 mW and no full-load drop is analysed
   R9   the top's capture timing through func-only serious  the flat run times capture at both corners     check-flat-timing (capture,
        partition views times no path from scan_en          and reports the worst scan_en path through     slow and fast, scan_en into
        into the partitions' 11,700 scan                    the partitions' scan_en pins; the views stay   the partitions)
        multiplexers and root gates                         as they are
   R10  port budgets resolved to one number a      serious  hand-off constraints written with              check-handoff-sdc (every port
        corner move each port's slack by about              ``-clock CLK -reference_pin PIN``, compared    group, mode and corner)
        0.14 ns while the worst slack still passes          per port group, mode and corner
   R11  leaving test mode with the resets high     serious  the protocol holds both resets low while       check-capture (exit by the
        keeps the scanned state, so BIST can                ``test_mode`` rises and falls, then releases   protocol, ``mbist_done`` low,
        report done with no March run                       them normally                                  then a BIST to a pass)
   L1   the scanned BIST controls toggle           minor    SRAM read data is masked in capture, and the   check-capture (masked flops);
        A_BIST_EN next to operations during shift           hand-off says so; a BIST after the test        interface datasheet,
        and capture, which the macro forbids                rewrites every memory                          Section 11.2
   ==== ========================================== ======== ============================================== ==============================

4 Release 1.2 review
====================

The plan for release 1.2, which moves every step to one Liberty revision,
runs the PDK's extra DRC rules, adds spare cells for a metal-only ECO and
keeps a tenth of three limits in hand, was read in the same way. Two
serious cases and one minor case were shown, each covered as listed below.

.. table:: Release 1.2 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R12  a spare flop with its clock pin on a tie   serious  each spare flop's clock joins the net of its   sign-off constrained and slack
        cell is an unclocked register, which fails          domain's gated clock nearest to it before the  in every mode at both levels,
        the constrained check in every mode and             tree is built; data, scan and reset pins stay  the flat run, and the
        corner                                              tied low                                       floorplan checks
   R13  the partition's utilization headroom is    serious  area is recovered last, on the final           floorplan check on the final
        spent before antenna diodes and hold                database after antenna and hold repair, and    partition (spares included)
        buffers are added, so the spares push the           whole spare groups are taken out where it is   and the area table of run
        partition past 56%                                  not enough, down to 24                         closure-3
   R14  a release run of a level over 10,000       minor    the extra rules run in the whole runs          whole runs of closure-3, and
        cells leaves out the PDK's extra DRC                recorded with ``--record``, and the release's  the GDS checksums of run
        rules whatever the configuration says               GDS must equal the recorded one                release-1.2
   ==== ========================================== ======== ============================================== ==============================

5 Release 1.3 review
====================

The plan for release 1.3, which makes the output range symmetric and counts
the metal revision in ID by a metal-only ECO on the release 1.2 databases,
was read in the same way. Three serious cases and one minor case were shown,
each covered as listed below. Every boundary of the new clip was also worked
through: -32769, -32768, the widest negative overflow and the tie at
-32767.5, which rounds to -32768, all give 0x8001.

.. table:: Release 1.3 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R15  a tapped net is routed again as a whole,   serious  before the patch is fixed, the 1.2 database is the touched nets table of run
        so a net with Metal5 in release 1.2 loses           queried for Metal5 and Via4 on every net it    ``eco-1``, and the frozen
        its Metal5 and Via4 shapes and the held             touches, and taps avoid such nets. The net of  check of both ECO
        layers fail the frozen check, whatever the          bit 14 has Metal5, so its terms are tapped     configurations with the held
        record says                                         instead. A net that cannot be avoided goes     layers unchanged
                                                            under the frozen check's exceptions with its
                                                            reason
   R16  routing a routed database again moves      serious  every net that the patch does not edit,        the ``nets_rerouted`` goal
        neighbouring nets and clock trunks. The             clocks included, is held as special wiring in  (43 and 7 nets), the clock
        clock tree keep item compares cells,                a scratch session read from the DEF, only the  wiring comparison (920 and
        places and sinks only and passes, while a           edited nets are routed, and their wiring is    1,125 clock nets unchanged),
        fast-corner hold miss or an SRAM lead               spliced back. Nets rerouted may not exceed the fast-corner hold and the SRAM
        outside 0.44 to 0.76 ns can no longer be            nets that the patch edits, tie nets included   lead checks on the ECO
        repaired, since no cell may be added or                                                            databases, run ``eco-1``
        resized
   R17  a chip bench built from the repository's   serious  ``make handoff`` applies the patches and ships the hand-off manifest of run
        frozen RTL reads ID 0x4551_0100 and 0x8000          the patched RTL, model and testbench with the  ``release-1.3``, and the ECO's
        below -32768, while the 1.3 netlist gives           views. The interface datasheet and the         bench on the handed-off RTL
        0x4551_0101 and 0x8001, so an RTL against           integration notes give both revisions' ID and
        gate comparison fails at the first                  range and which RTL matches which netlist
        negative clip
   R18  rounded values of -32767, +32767 and       minor    the -32768, below-range and ID cases must fail the ECO's bench run once on
        +32768 give 0x8001, 0x7FFF and 0x7FFF in            on 1.2 and pass on 1.3. The -32767, +32767     the frozen 1.2 netlists,
        both releases, so no rule can require               and above-range cases pass on both, as guards  failing on exactly those
        every directed case to fail on 1.2                  against a clip that is too wide                cases (run ``eco-1``)
   ==== ========================================== ======== ============================================== ==============================

6 Release 2.0 review
====================

The plan for release 2.0, which folds the 1.3 ECO into the RTL as a
revision of every layer and removes the weaknesses of 1.3 that need new
base layers, was read in the same way. Three serious cases and one minor
case were shown, each covered as listed below. The ID sequence (0x4551_0100,
0x0101, 0x0200) and a proof against a build copy whose ID is set to
0x4551_0200, which also pins the new value, were found sound, as were the
clip and its guard cases, chains about eight flops longer within 50 us of
shift at 20 MHz, the partition's area for the spares' reset and scan-enable
buffers, and the top's drop with delay cells at the partition clock pins.

.. table:: Release 2.0 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R19  the partition's timing view gives the top  serious  the target is on means: the top's registers    the flat timing script, which
        only a latest and an earliest clock path,           and each partition's flops (its SRAM clock     reports both means at both
        set by its latest flop and by its SRAM              pins and its root gate's enable register left  corners and fails beyond
        pins and enable register. A tree balanced           out) agree within 0.1 ns at the slow and the   0.1 ns (partitions within
        on the latest path puts the flops' mean             fast corner in the flat run. The partition     0.056 ns slow and 0.033 ns
        early, and no rule on every leaf can hold           measures its flop mean at each corner in its   fast), and flat setup and
        a 0.3 ns spread                                     own database and ships it with its views; the  hold with the specification's
                                                            top's branches to the partition clock pins     budgets and uncertainty only
                                                            are built and trimmed to it                    (+0.312 and +0.010 ns), run
                                                                                                           ``scripts-7``
   R20  a spare flop with its clear held breaks    serious  each spare flop takes its domain's reset after the scan shift simulation
        the chain it is stitched into: the first            the test-mode bypass and ``scan_en`` on its    (all 144 spare flops carry
        spare gives 0 on every shift cycle, while           scan enable, with D left on its tie, and joins both values) and the
        capture still passes                                a chain of its own clock; the new loads are    floorplan and scan check with
                                                            buffered within the fanout limit               the new chain lengths, runs
                                                                                                           ``scan-1`` and ``scripts-7``
   R21  the 1.2 bench and vectors were locked, and serious  the lock holds the 1.3 model's output vectors  the lock check in CI on the
        the fold changes both, so whichever lands           and no bench for this release, and the RTL,    fold commit ae349ac, and the
        first fails CI                                      model and vectors fold in one commit. The 2.0  README's release table with
                                                            bench is written by its own author. Older      each release's rebuild
                                                            releases are rebuilt from their own commits    commands
                                                            with no lock beside them
   R22  the proof of the fold reads the 1.2 tree   minor    the proof is run once from the 1.3 commit's    run ``fold-1``, every compare
        with the patches that the same release              sources and kept as a run record. The general  point proved at both levels
        removes, so as a release check it cannot            steps of the 1.3 ECO stay in the tree
        run on a clone of 2.0
   ==== ========================================== ======== ============================================== ==============================

7 Release 3.0 review
====================

The plan for release 3.0, the 160 MHz grade of release 2.0, was read in
the same way before its first part (study, testbench and estimates) began.
One serious case and four minor cases were shown, each covered as listed
below. The covers that lay in the second part (retimed RTL, layout and
sign-off) name the runs of release 3.0 that close them. Release 2.0 itself
gives 640.0 MS/s and 35 cycles at 6.25 ns in the testbench's cycle counts,
and every SRAM read goes straight into its register with the BIST compare
behind that register. These, the die-area ceilings, the top's drop
estimate of about 0.62% and the access bound after an APB reset
(366.25 ns at 6.25 ns) were found sound.

.. table:: Release 3.0 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R23  a register moved in the merge between the  serious  no bench item is left open for 3.0, which      the port comparison of the 2.0
        output FIFO and the output beat makes the           is released only with ``SIGNOFF PASS``. Every  and the tree's RTL under every
        latency run print 36. With the locked               testbench run is simulated on the 2.0 RTL      testbench run (``make
        bench's pending row the miss can be listed          (read from commit 1822ed1 with the 3.0 ID) and compare-ports``), a CI step,
        and CI still passes, and a port comparison          on the tree's RTL, with every top-level port   runs ``compare-1`` and
        run only once would not see it                      compared cycle for cycle, by a make target     ``compare-2`` to ``compare-6``
                                                            that fails when it cannot read the 2.0 RTL.    on the landings of the second
                                                            New tests go into a bench of their own until   part; the testbench at 6.25 ns
                                                            the main bench is locked again after 3.0       in CI, run ``bench-30``
   R24  the outline rule at 56% keeps the 2.0      minor    the outline is kept only if the retimed        the area estimate at 55.95%,
        outline for 589,000 um2 of cells and SRAM,          partition fits at 55.95% with all 32 spare     run ``area-1``; ``make
        55.975%, which passes 56% and fails the             groups, and otherwise grows by whole rows to   check-floorplan`` on the 3.0
        55.95% margin                                       the least height that fits at 55.95%           layouts, 55.95% with all 32
                                                                                                           groups on the 2-row outline,
                                                                                                           runs ``scan-2`` and
                                                                                                           ``scripts-8``; the
                                                                                                           utilization that sign-off
                                                                                                           records, run ``signoff-30``
   R25  release 2.0 reached 55.95% by downsizing   minor    synthesis and placement of both levels at      run ``area-1``, with the
        every path with 0.5 ns of slack, which              6.25 ns estimate the growth and the outline in outline in rows in the
        fails at 6.25 ns, and the plan gave no              rows before the second part, and an estimate   specification, Section 15.5
        estimate of the growth                              above 17 rows is decided again then
   R26  moving registers changes the chain         minor    only the scan protocol (ports, phases, tester  interface datasheet,
        lengths, order and test time, so a 2.0              clock) is kept. Chains, order and test time    Section 11; the shift and
        tester program does not fit a 3.0 part              are restated from the 3.0 netlist              capture simulations and the
                                                                                                           floorplan and scan check on
                                                                                                           the 3.0 netlists, run
                                                                                                           ``scan-2``
   R27  ``m_axis_tready`` has 2.435 ns to reach    minor    the specification budgets both ready signals,  run ``speed-1``, which reports
        the merge's pop logic, ``s_axis_tready``            aims the SRAM leads at the upper half of the   each of them at 6.25 ns on
        3.135 ns to leave, the SRAM read path               window and names the enable and clear paths    the 2.0 layouts; run
        about 0.1 ns at a 0.4 ns lead, the root                                                            ``retime-1``, which cuts both
        gate's enable register loses the                                                                   ready signals' loads in a
        partition's insertion delay, and the                                                               trial; run ``speed-2``, the
        handshakes fall at BIST entry through                                                              trial timed flat; on the 3.0
        asynchronous clears that default timing                                                            layouts, ``make
        does not check                                                                                     check-flat-timing`` in run
                                                                                                           ``scripts-8`` and the ready
                                                                                                           signals, SRAM read paths,
                                                                                                           enables and clears within
                                                                                                           their budgets in run
                                                                                                           ``speed-30``; ``make
                                                                                                           check-bist-entry`` for the
                                                                                                           fall at BIST entry, run
                                                                                                           ``scripts-8``; the sign-off
                                                                                                           runs, run ``signoff-30``
   ==== ========================================== ======== ============================================== ==============================

8 Retiming plan review
======================

The retiming plan of the specification, Section 15.4, was read in the same
way before the second part's RTL landed. One serious case and four minor
cases were shown, each covered as listed below. R28 adds one change to the
RTL, and the others restate figures or how the equivalence of a unit is
judged. Each of the four changes
was also worked through reset and the first cycle after it, two partitions
finishing a beat in one cycle, a new beat arriving while the old one is
granted, the prefetch queue at its fullest (three entries), the first
cycle after BIST exit and after test mode, and an APB reset in mid-access.
Each held cycle for cycle against release 2.0.

.. table:: Retiming plan review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R28  at the edge at which ``func_hold`` rises,  serious  the condition that sets ``func_hold`` (the     commit 6c19157, with every
        ``input_ready`` and ``m_axis_tvalid`` are           BIST request in the idle state, masked by      port equal to release 2.0 in
        cleared through the functional reset's              ``test_mode``) clears ``input_ready``,         run ``compare-6``; ``make
        asynchronous clear and its buffer tree,             ``m_axis_tvalid``, ``m_axis_tlast`` and        check-bist-entry``, flat
        about 3 ns later by run ``speed-1``'s               ``m_axis_tdest`` through their D inputs on     timing from the entry
        recovery slack. With clear-to-Q and the             that edge, a single-cycle timed path with no   condition to both ports at
        output path the ports fall about 1.5 to             new stage. The asynchronous clear stays for    both corners within the
        2 ns after their budgets of 3.135 and               resets. The README lists the exposure of       budgets; ``make
        2.435 ns, so a beat can be taken that the           release 2.0                                    gatesim-bist-entry``, the bist
        block discards. No check times it, and the                                                         and resets runs with slow
        port comparison has no delays. Release 2.0                                                         corner delays, the ports
        has the same exposure, with budgets                                                                sampled at the budget edges
        0.892 ns wider                                                                                     against the RTL; both in runs
                                                                                                           ``bistentry-1`` and
                                                                                                           ``bistentry-2`` and on the
                                                                                                           final layouts in run
                                                                                                           ``scripts-8``
   R29  the expected slacks of the retiming plan   minor    the column gives the figures with all four     the restated column,
        (+2.067 ns for ``s_axis_tready``, +0.412            changes, and the flat figures of run           specification, Section 15.4;
        for ``m_axis_tready``, +0.774 and +1.292            ``speed-2`` beside them                        the sign-off reports at
        for the merge) are those that run                                                                  6.25 ns, run ``signoff-30``,
        ``retime-1`` measured with one to three of                                                         and each group's figure on
        the four changes. With all four the same                                                           the 3.0 layouts, run
        run gives +1.177, +0.167, +0.597 and                                                               ``speed-30``, beside the
        +0.924 ns at global route on seed 1                                                                column in Section 15.9
   R30  change 4 adds no flop but changes a        minor    units are classed by whether any next-state    the equivalence run
        next-state function. With ``core_state``            function changed, not by their flop count.     ``equiv-30``, with
        in CORE_CFG, ``cfg_req`` 0 and the                  ``eq_apb_regs`` rests on simulation, with a    ``eq_apb_regs`` seen to fail
        selected ``cfg_ack`` 1, release 2.0 loads           targeted test of an access in CORE_CFG, an APB the one-to-one proof in that
        the partition's word into ``resp_data``             reset during it and an abort, and is listed as state and listed as resting
        and the retimed RTL holds it. Only the APB          such                                           on simulation, the targeted
        domain keeps that state unreachable, which                                                         test in run ``bench-31``, and
        a one-clock proof of ``eq_apb_regs`` with                                                          run ``compare-5`` for the
        matched registers cannot know, so the                                                              reachable states
        proof fails or is claimed for a unit that
        it does not cover
   R31  the segment buffer's 1,024 samples are     minor    the figures are derived again where they are   the restated figures,
        said to cover 160 ns of one channel                 given                                          specification, Sections 7,
        (183 ns at 7.142 ns). At one sample a                                                              15.2 and 15.9: 6.4 us at the
        cycle in one channel they take 6.4 us at                                                           6.25 ns signed off in run
        6.25 ns (7.31 us at 7.142 ns), and 1.6 us                                                          ``signoff-30``
        even at the block's rate
   R32  the SRAM read path margin at a 0.4 ns lead minor    the margin is given as 0.197 ns with its       the restated figures,
        is given as 0.10 ns, but its terms, 6.25 +          terms, and the rule that read data goes        specification, Sections 5 and
        0.4 - 1.05 x 5.57 - 0.215 - 0.39, give              straight into a register stays as a rule of    15.2; the SRAM read rows of
        0.197 ns, and the rule that no logic                the design                                     the flat run on the 3.0
        stands between DOUT and its register is                                                            layouts, run ``speed-30``,
        drawn from the wrong figure                                                                        specification, Section 15.9
   ==== ========================================== ======== ============================================== ==============================

9 Release 3.1 review
====================

The plan for release 3.1, simulation of every run with the layout's delays
at both corners as part of the sign-off, was read in the same way before
the delayed set was built. Five serious cases were shown, each covered as
listed below. Each fix is a rule of the delayed set (verification
datasheet, Section 10.2) or of the timing of the functional clear at BIST
entry (Section 10.1).

.. table:: Release 3.1 review

   ==== ========================================== ======== ============================================== ==============================
   No.  Failing case                               Severity Fix                                            Covered by
   ==== ========================================== ======== ============================================== ==============================
   R33  a cycle-for-cycle port comparison fails a  serious  compare cycle for cycle only up to the first   the parting and divergence
        correct design once an APB access crosses           cycle in which the bench's inputs differ from  lines of every run's summary,
        to the core. In the 3.0 trial with slow             the RTL run's; from there judge by the bench's run ``gls-1`` (registers and
        delays the resets run's longest core                own checks, the output stability rule, the     resets part at the APB write
        register access took 240 ns against                 datasheet's access bounds and the order of     of 04c); run ``gls-3``, where
        220 ns in RTL, and from then on every               the output transfers, and record each          the resets run passes past
        port sample differs. The datasheet gives            divergence with its synchronizer               its parting at 85.9 us and
        access times only as bounds                                                                        the slow workload run past
                                                                                                           its divergence at 140.6 ns
   R34  inputs driven only at their budget never   serious  each input is unknown from its minimum delay   the input windows of the
        test input hold: driven at 2.9 ns,                  (0 ns) to its maximum after the reference      delayed set; the fast-corner
        ``s_axis_tdata`` cannot show an input               edge and takes its new value at the maximum,   runs of ``gls-3``, all
        register whose clock arrives 0.3 ns late            at both corners                                passing; ``s_axis_tvalid``'s
        behind a 0.1 ns fast-corner path, and                                                              window widened to 6.0 ns
        flat hold is the thinnest margin of 3.0                                                            seen to fail the bist run at
        (+0.027 ns)                                                                                        the fast corner (run
                                                                                                           ``gls-3``, Section 7)
   R35  recovery and removal fall into the wrong   serious  the reset assertion class holds only setup     the classes of
        classes both ways: a removal inside the             and hold checks on data, scan-data and         ``scripts/gls_classes.py``
        window was accepted as reset assertion,             scan-enable pins with the clear asserted       and their self-test (run
        and an asynchronous release flags the               across the whole window; recovery, removal     ``classes-1``); the testbench
        second stage of a reset synchronizer,               and width are stimulus or design; a reset      of run ``bench-32``, with
        whose notifier makes the reset unknown              synchronizer is one unit; the test protocol    test-mode releases with both
        although its D equals its reset value.              releases resets with the tester clock          clocks stopped and a swept
        The bench released every reset at a                 stopped, and the bench releases each           phase in function mode; the
        falling edge, so the asynchronous release           function-mode reset at a swept phase           resets runs at both corners
        that the datasheet allows was never                                                                in run ``gls-3``, with 22
        simulated                                                                                          reset assertion rows, one
                                                                                                           contained row and no
                                                                                                           recovery or removal row
   R36  the kit's SRAM model cannot show what the  serious  no SRAM case is judged from the model: every   the SRAM pin check of the
        SRAM rules rely on: its notifier drives             SRAM's enable, write and read pins are         delayed set and the DOUT
        no behaviour, its enable checks act only            checked at each clock edge against the         times of run ``gls-3``
        while the enable is high at the edge, and           Liberty windows without conditions, every      (5,304 ps slow and 1,935 ps
        its ``A_BIST_CLK`` path gives read data             SRAM violation is a design case, and read      fast against the SDF's 5.302
        after 1.0 ns on a clock pin tied to                 data takes the Liberty's clock-to-output       and 1.934 ns); 2.6 ns added
        ``A_CLK``, where the Liberty gives 5.13 to          delay on the pin that the simulator follows    into ``A_MEN`` of u_chan0's
        5.57 ns at the slow corner                                                                         FIR memory seen to fail the
                                                                                                           pin check (run ``gls-3``,
                                                                                                           Section 7)
   R37  two corner simulations without the derate  serious  BIST entry is judged by static timing of the   ``make check-bist-clear`` at
        cannot show the BIST-entry window: at the           clear with the derate at both corners, from    both corners with the derate,
        slow corner the late clear lands near               ``func_hold`` through the clear tree and       failing on release 3.0 at 81
        E+1 at 6.25 ns, where gates and SRAMs act           clear-to-Q into every SRAM pin, clock gate     endpoints (run
        on functional inputs that then change               enable and flop input; an endpoint that does   ``bistentry-3``) and passing
        inside their hold windows, and at the fast          not settle is a design case, listed only       on the ECO (run ``eco-31``);
        corner it lands in the clock's high phase,          where contained and fixed otherwise, here by   the delayed bist run at both
        where no check fires. Static timing leaves          a metal-only ECO of the top                    corners, its rows after E
        clear-to-Q arcs out                                                                                all contained (run
                                                                                                           ``gls-3``)
   ==== ========================================== ======== ============================================== ==============================
