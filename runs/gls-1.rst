.. ============================================================================
.. gls-1.rst
.. Delayed set on release 3.0 before its corrections
.. ============================================================================

==================================================================
Run gls-1: the delayed set on release 3.0 before its corrections
==================================================================

1 Result
========

The delayed set ran on the signed-off 3.0 netlists with the 3.0 testbench
of commit 711165f, before any correction of the bench, the harness or the
design. Each of its 28 runs was simulated at both corners with timing
checks on. 24 runs passed. The ``resets`` run failed at both corners and
the ``bist`` run at both, so the set fails on release 3.0 as it must.

Each failure has a cause that release 3.1 corrects. The bench checks the
stream handshakes 1.56 ns after a fall of ``core_rst_n`` (``bist`` and
``resets``, both corners). It runs its test-mode section at the 6.25 ns
core period with the clocks running through the reset releases
(``resets``, both corners). At the slow corner the functional clear at
BIST entry arrives late at clock gates, flops and SRAM pins (``bist``). No
class takes these rows or errors.

Nothing was taken as contained in this run, because the set found no
contained list in its tree. The registers run shows the crossing class at
work, and both runs that cross an APB access to the core parted from the
RTL at a synchronizer, as design review R33 expects.

2 Inputs and commands
=====================

The signed-off 3.0 databases were read in place and not written. ``FINAL30``
stands for the six view variables set to the 3.0 final netlists and
corner SPEF files of both levels, with ``GLS_SPEF_RULES`` empty. The
classifier and its clear and sync log modules were those of run
``classes-1``. The set ran as follows::

   make gls FINAL30 CHECK_BUILD=build/gls1 GLS_JOBS=4

It took 1,580 s. That first judgement also failed the ``scan_shift`` fast
and both ``scan_capture`` runs, because the runner could not read the
least-margin lines of the SRAM checker (``sram.txt line 29 not
understood``). Once the reader took those lines, the runs were judged
again from the files that they had left, without simulating::

   make gls FINAL30 CHECK_BUILD=build/gls1 GLS_JOBS=6 GLS_REJUDGE=1

The second judgement gave the same faults in the four failing runs, and
the three scan runs passed. Its summary is the result of this run. The
capture runs used one pattern a clock domain (``GLS_CAPTURE_PATTERNS=1``).
The reference edges lay 1.25 ns after the bench's edges, also in test
mode, since the 3.0 bench has no tester period of its own.

3 Counts
========

The runs, their verdicts and their timing check violations by class are
listed below. "Port" counts the breaches of the port budgets and of the
output stability rule, and "SRAM" the SRAM pin breaches. Every run not
listed by name had no violation and no breach at either corner.

.. table:: Runs of gls-1 by corner and class

   ============== ====== ======= ============ ========== ======== ========= ======== ========= ===== =====
   Run            Corner Verdict Bench        Violations Crossing Reset     Outside, Outside,  Port  SRAM
                                                                  assertion stimulus design
   ============== ====== ======= ============ ========== ======== ========= ======== ========= ===== =====
   registers      slow   PASS    pass         28         28       0         0        0         0     0
   registers      fast   PASS    pass         5          5        0         0        0         0     0
   resets         slow   FAIL    12 errors    676,302    0        2,594     1        673,707   1     0
   resets         fast   FAIL    12 errors    164,020    0        0         0        164,020   0     0
   bist           slow   FAIL    1 error      31         0        9         0        22        0     7
   bist           fast   FAIL    1 error      0          0        0         0        0         0     0
   eleven others  both   PASS    pass         0          0        0         0        0         0     0
   ============== ====== ======= ============ ========== ======== ========= ======== ========= ===== =====

The eleven others are ``workload``, ``one_channel``, ``idle``,
``latency``, ``backpressure``, ``whole_segments``, ``vectors``, ``random``,
``range``, ``scan_shift`` and ``scan_capture``. Every crossing row is a ``$setup`` at a first stage of the register
unit's handshake synchronizers, 12 at ``u_ack_sync``, 10 at ``u_busy_sync``
and 6 at ``u_req_sync`` at the slow corner, and 4 at ``u_req_sync`` and 1
at ``u_ack_sync`` at the fast one.

4 Divergences
=============

The runs in which the bench's inputs parted from the RTL run's are listed
below with the access and the synchronizer behind the parting. In every
other run the inputs were equal to the end, and no output diverged before
a parting in any run.

.. table:: Partings of gls-1

   ========= ====== =========== ========== ============================ ===================================
   Run       Corner Parting     Core cycle Access                       Synchronizer stage that moved
                    (ns)
   ========= ====== =========== ========== ============================ ===================================
   registers slow   9,468.362   1,514      APB write of 04c             ``u_regs.u_ack_sync.first``, bench
                                                                        edge 9,453.1 ns in the RTL,
                                                                        9,473.1 ns in the netlist
   registers fast   9,468.362   1,514      APB write of 04c             as at the slow corner
   resets    slow   88,928.125  14,228     APB write of 04c             ``u_regs.u_ack_sync.first``, bench
                                                                        edge 88,913.1 ns in the RTL,
                                                                        89,153.1 ns in the netlist
   resets    fast   88,928.125  14,228     APB write of 04c             as at the slow corner
   ========= ====== =========== ========== ============================ ===================================

The registers run compared 1,498 core and 467 APB cycles up to its
parting, and passed its bench, the stability rule and the order check
after it. Its output transfers were not judged by order, because each
channel's accepted input beats differ once the bench follows another
timeline.

5 Failing runs
==============

The slow ``resets`` run reads, in part::

   resets slow: FAIL (0 s)
     bench: RTL BENCH PASS, netlist BENCH FAIL (12 errors)
     classes: crossing 0, reset assertion 2594, contained 0, outside 673708; outside as stimulus 0, design 673707
     FAULT   ERROR at 35189.063 ns (test resets): m_axis_tvalid high while the core is held
     FAULT   ERROR at 110407.813 ns (test resets): s_axis_tready high while the core is held
     FAULT   ERROR at 111018.100 ns (test resets): access to 004 still waiting after 380.0 ns, bound 366.2 ns
     FAULT port: stability 110545627 scan_out cycle 17686 changed 3752 ps after its edge, budget ends at 3750

The first two errors are the bench's reset check, 1.56 ns after the fall
of ``core_rst_n``, where the ports fall up to 7.3 ns after the pin at the
slow corner. The first design row is the scheduler's unreset
``g_channel[0].channel_data[9]`` at the mid-traffic core reset of
35.19 us. From 110.41 us at the slow corner, within two core cycles of the
rise of ``test_mode``, and from 110.90 us at the fast one, both corners
flood with setup rows at unreset data flops, clock gates and registers of
every unit, and the APB accesses after them never end. The 3.0 bench
drives that section at 6.25 ns with the clocks running through its reset
releases, against the test protocol (interface datasheet, Section 11.1).
The flood's chain was not traced on the 3.0 bench. With the corrected
bench the same section flooded from 110.3 us for a cause in the harness,
which run ``gls-flood-1`` traces and fixes. The one stimulus row is a
``$recovery`` at a test-mode release.

The ``bist`` run fails at both corners on the bench's reset check at its
last core reset (``s_axis_tready high while the core is held`` at
107,189.063 ns). At the slow corner the late clear at BIST entry (E at
about 32.75 us) gives 22 design rows: 11 clock gates, 10 SRAM setup
messages of the kit's model and ``u_chan1.u_unpacker.u_sram.read_done``,
whose own clear lands inside its setup window. The SRAM pin check finds 7
breaches in the same cycles, for example::

   FAULT SRAM: sram 32753782 urial_eq_tb.dut.u_netlist.u_chan0.u_unpacker.u_sram.g_macro.u_macro A_MEN setup fall window 596 margin -468
   FAULT SRAM: sram 32753861 urial_eq_tb.dut.u_netlist.u_chan1.u_correction.u_sram.g_macro.u_macro A_REN hold fall window 330 margin -241

These are the endpoints that run ``bistentry-3`` times and groups. At the
fast corner the clear lands in the clock's high phase and no check fires,
as design review R37 expects.

6 Not checked
=============

* No contained list was read, so no BIST entry or core reset row was held
  as contained. The bist rows above are judged in run ``gls-3`` against the
  lists of release 3.1.
* The resets run stopped after 12 errors at about 117 us at both corners,
  against 33,120 core cycles in the RTL, so its later core resets, APB
  resets and BIST entry were not simulated with delays.
* The flood's cause on the 3.0 bench was not traced.
* The scan runs were judged only in the second judgement, from the files
  of the first simulation.
