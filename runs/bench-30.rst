.. ============================================================================
.. bench-30.rst
.. Testbench of the 160 MHz grade at 6.25 ns
.. ============================================================================

===================================================
Run bench-30: the testbench at a 6.25 ns core clock
===================================================

Release 3.0 keeps the behaviour of release 2.0 at every port, so the 2.0
testbench and vectors are its check. The testbench now expects ID
0x4551_0300, and every run in the bench lists of both levels is given
``+period_ns=6.25``. The RTL is that of release 2.0 with the new ID.

At 6.25 ns the registers run failed its check of the access bound's reach.
Its sweep of 140 wake reads gave 160.0 ns every time, against a bound of
19 TC + 4 TA = 198.75 ns, and the check asked for at least 178.75 ns. The
bound adds every step at its worst phase, while ``apb_pready`` can only
rise on an APB edge. A scratch copy of the bench that printed each read
showed 160.0 ns for all 140 reads at 6.25 ns, and 180.0 ns (119 reads) or
200.0 ns (21 reads) at 7.142 ns. The core's part of a wake read spans less
than one core period of phase, and at 6.25 ns it never reaches the next APB
edge, so the longest read ends two APB edges inside the bound. Two changes
follow from the period and nothing else:

* The sweep stretches one low phase of the core clock by 6.25 / 16 ns ahead
  of each read. At 6.25 ns against 20 ns the clocks otherwise meet at only
  five phases, where the 7.142 ns clock stepped through them by itself.
* The reach is counted from the last APB edge within the bound (180 ns at
  6.25 ns, 200 ns at 7.142 ns), and the sweep must come within one APB
  cycle of it. At 7.142 ns this accepts 180 ns where the old check asked for
  195.7 ns, a looser check that is listed in the verification datasheet.

The sign-off command was run with ``--only lock,design,bench,coverage,mutants``
at four cores on both levels (``--out`` folders of their own). Both ended
SIGNOFF PARTIAL with every check run passing.

::

   urial_eq    PASS  bench        16 of 16 items passed, 29 s
               PASS  coverage     3 of 3 items passed, 32 s
               PASS  mutants      2 of 2 items passed, 138 s
                     note: all: 93.3% by the design's own bench alone, which is what binds at a release
                     note: survivor 6 (all): rtl/eq_mbist.v:115: u_mbist.bist_mode inverted in 'if (leaving) begin', in the logic of u_mbist.bist_mode
               figures: bench_msps=640 bench_out_msps=626 ... bench_latency_cycles=35 bench_access_worst_ns=160 bench_access_reset_worst_ns=220 bench_whole_msps=476.8
   eq_channel  PASS  bench        15 of 15 items passed, 19 s
               PASS  coverage     3 of 3 items passed, 20 s
               PASS  mutants      2 of 2 items passed, 41 s

The figures at both periods are listed below.

.. table:: Testbench figures

   ============================================ ============== ==============
   Figure                                       7.142 ns       6.25 ns
                                                (``bench-20``)
   ============================================ ============== ==============
   throughput, workload run (goal 554.4 and     560.1 MS/s     640.0 MS/s
   633.6 MS/s)
   output rate, workload run                    not recorded   626.0 MS/s
   whole segments, one partition at a time      417 MS/s       476.8 MS/s
   latency of every isolated beat               exactly 35     exactly 35
   longest core register transfer (bound)       200.0 ns       160.0 ns
                                                (215.7 ns)     (198.75 ns)
   longest first access after an APB reset      260.0 ns       220.0 ns
   (bound)                                      (395.7 ns)     (366.25 ns)
   top, mutants caught, testbench alone         28 of 30       28 of 30
   top, control mutants, testbench alone        19 of 20       19 of 20
   top, mutants and control mutants, with the   29 of 30,      29 of 30,
   fault bench                                  20 of 20       20 of 20
   top, lines and branches, testbench alone     99.6, 99.5%    99.6, 99.5%
   partition, mutants and control mutants       29 of 30,      29 of 30,
                                                17 of 20       17 of 20
   partition, lines and branches                99.50, 99.39%  99.50, 99.39%
   ============================================ ============== ==============

The mutants that survive are those of run ``bench-20``: 6 at the top, and
27, 94, 103 and 107 in the partition's draw. The new reach check was seen
to fail on a bad input: ``+access_core_cycles=23`` raises the bound to
223.75 ns, whose last APB edge is 220 ns, and the run failed with "longest
wake read took 160.0 ns, more than an APB cycle short of 220.0 ns". At
7.142 ns the same binary passed with 200.0 ns.

The output vectors were generated again from the reference model and are
equal to the committed ones. No netlist was simulated with this testbench,
since no netlist of release 3.0 exists yet.
