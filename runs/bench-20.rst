.. ============================================================================
.. bench-20.rst
.. Release 2.0 testbench at both levels
.. ============================================================================

=========================================
Run bench-20: the release 2.0 testbench
=========================================

The release 2.0 RTL clips the output to -32767..+32767 and reads ID
0x4551_0200, and the release 1.2 testbench failed five of its runs on it:
the registers, resets and bist runs on the ID read, and the vectors and
random runs on outputs of 0x8001 where the bench's model gave 0x8000. The
testbench now carries the function itself. Its model clips symmetrically,
its ID is 0x4551_0200, and the directed cases of release 1.3 form the
twelfth run, ``+test=range``, in the bench list of both levels.

Three checks were added. The latency run holds every isolated beat to
exactly 35 cycles, where it had a bound of 48, and wakes each stopped
partition with a segment at full rate, whose latencies must agree in every
channel. The registers run builds the worst case of the access bound
(a wake read right behind a STATUS read, over stepped clock phases), and
the resets run the case after an APB reset that abandoned a wake read. The
verification datasheet, Sections 6.1, 6.5 and 6.6, describes them.

The sign-off command was run with ``--only lock,design,bench,coverage,mutants``
at four cores on the top (``--out build/so_top_final``) and on the partition
(``--out build/so_chan_final``). Both ended SIGNOFF PARTIAL with every check
run passing.

::

   urial_eq    PASS  bench        16 of 16 items passed, 79 s
               PASS  coverage     3 of 3 items passed, 80 s
               PASS  mutants      2 of 2 items passed, 386 s
                     note: all: 93.3% by the design's own bench alone, which is what binds at a release
                     note: survivor 6 (all): rtl/eq_mbist.v:115: u_mbist.bist_mode inverted in 'if (leaving) begin', in the logic of u_mbist.bist_mode
                     note: control: 95.0% by the design's own bench alone, which is what binds at a release
               figures: ... bench_latency_cycles=35 bench_access_worst_ns=200 bench_access_reset_worst_ns=260
   eq_channel  PASS  bench        15 of 15 items passed, 65 s
               PASS  coverage     3 of 3 items passed, 66 s
               PASS  mutants      2 of 2 items passed, 115 s

The figures before and after are listed below. The release 1.2 figures are
those of the verification datasheet, Section 7, on the release 1.2 RTL,
since the 1.2 testbench does not pass on the 2.0 RTL.

.. table:: Testbench figures

   ============================================ ============= ==============
   Figure                                       Release 1.2   Release 2.0
   ============================================ ============= ==============
   runs of the testbench                        11            12
   top, mutants caught, testbench alone         28 of 30      28 of 30
   top, control mutants, testbench alone        17 of 20      19 of 20
   top, mutants caught, with the fault bench    29 of 30      29 of 30
   top, control mutants, with the fault bench   18 of 20      20 of 20
   top, lines and branches, testbench alone     99.57, 99.54% 99.6, 99.5%
   top, lines and branches, with fault bench    99.79, 99.77% 99.79, 99.77%
   partition, mutants caught                    not run       29 of 30
   partition, control mutants                   not run       17 of 20
   partition, lines and branches                not run       99.50, 99.39%
   latency check                                at most 48    exactly 35
   longest core register transfer               160.0 ns      200.0 ns
   longest first access after an APB reset      140.0 ns at   260.0 ns
                                                most
   ============================================ ============= ==============

Of the three mutants that the release 1.2 bench left at the top, 104 (wake
counter of channel 3 restarted at 2) and 106 (FIR tap load of channel 3
done at its first word) now fail the latency run, whose woken channel 3 ran
two cycles early (51 55 61 and 51 53 59 cycles against 53 55 61). Mutant 6
(``bist_mode`` inverted as BIST is left) stays, because the functional
logic is held in reset and no BIST operation is issued while it differs.
The partition's draw leaves mutants 27, 94, 103 and 107, which the
datasheet lists with their reasons. Mutant 94 changes no checked figure,
but it drops the rate of the whole_segments run from 417 to 284.2 MS/s,
which no run checks.

Each new check was seen to fail on a bad input in a scratch build: the
range run failed exactly the 17 cases of release 1.2 on copies of
``eq_round.v`` and ``eq_apb_regs.v`` with that release's rounding and ID,
the latency run failed at 36 cycles on a copy of ``eq_round.v`` with one
more register, and ``+access_core_cycles`` set to 15, 22 and 26 failed the
timer, the reach of the sweep and the check of the reset sweep.

The hand-derived bound after an APB reset (395.7 ns) was not approached.
A scratch run of 400 abandoned reads with finer steps gave no first access
longer than 260 ns, so the resets run only requires the longest to outlast
the ordinary bound. No netlist run was made with the new testbench, and the
release 1.3 steps of continuous integration, whose patches no longer apply
to the 2.0 files, were not run.
