.. ============================================================================
.. bench-33.rst
.. Register writes as the block leaves BIST
.. ============================================================================

======================================================
Run bench-33: register writes as the block leaves BIST
======================================================

1 Result
========

After a BIST run ``bist_active`` falls about 8 core cycles after
``mbist_en``, and the functional reset synchronizer releases
``func_rst_n`` two cycles later. On releases 3.0 and 3.1 a register write
taken in those two cycles ended OKAY and was lost, because CTRL, ERROR,
RANGEn and DROPSn were still held in the functional reset. In release 3.2
``entry_settle`` is also high in those two cycles, so an access waits
through them and is carried out once the registers are free (interface
datasheet, Section 9).

The release 3.2 testbench has a new run, ``bist_exit``, which writes CTRL
and a RANGEn at every core cycle from the fall of ``mbist_en`` to well past
the release of the functional reset. It passes on the release 3.2 sources
and on the ECO netlist, and fails on a copy with the ``entry_settle`` of
release 3.1, where six writes end OKAY and read back 0. ``make check-bist-exit`` repeats the
first and the control, and passes only on that outcome. Continuous
integration runs it.

2 Run design
============

Each point of the run is a whole March run followed by the exit. The bench
raises ``mbist_en`` on a core falling edge, waits for ``mbist_done``, lowers
``mbist_en`` on a core falling edge, waits k core cycles and posts one
write. Once the write has ended and 24 core cycles have passed since the
fall, it reads the register back. A write that ended with PSLVERR must read
0, the value of the register after BIST, and a write that ended OKAY must
read its own value. A register that was written is then set back to 0.

The points are listed below.

.. table:: Points of the run

   ================== =====================================================
   Item               Value
   ================== =====================================================
   offsets k          0 to 17 core cycles after the fall of ``mbist_en``
   registers          CTRL (0xA written) and RANGEn (0x13 written), with
                      n = k mod 4
   points             36, each after its own whole March run
   streams            idle
   bench verdict      fails on a lost write, on a refused write that
                      changed the register, and when no write of a
                      register ended with PSLVERR or none ended OKAY
   ================== =====================================================

The APB master starts a posted write on the next APB falling edge, so
neighbouring offsets can reach the core on the same edge. A probe outside
the project showed the writes taken from 6 to 23 core cycles after the
fall, with ``bist_active`` low from 8 and ``func_rst_n`` high from 10.

Abandoned March runs would give the same exit, because the BIST controller
leaves every state for its exit state in the same way. They were not
needed, since the run takes 1.3 ms of simulated time.

3 Writes before and after the fix
=================================

The result of each write is listed below, with E for PSLVERR and O for
OKAY. A write marked lost ended OKAY and read back 0. The control is the
3.2 copy whose ``entry_settle`` loads ``func_entry`` alone, as in release
3.1, and behaves as releases 3.0 and 3.1 at the exit.

.. table:: Writes by offset (build/eco/bist_exit)

   ======== ========== ========== ========== ==========
   Offset k CTRL, 3.2  RANGEn,    CTRL,      RANGEn,
                       3.2        control    control
   ======== ========== ========== ========== ==========
   0 to 2   E          E          E          E
   3        O          O          O, lost    E
   4        O          O          O, lost    O, lost
   5        O          O          O, lost    O, lost
   6        O          O          O, lost    O
   7 to 17  O          O          O          O
   ======== ========== ========== ========== ==========

The notes of the run on the 3.2 sources, equal on the ECO netlist, read::

   NOTE  at 1285203.100 ns (test bist_exit): CTRL writes at offsets 0 to 17: EEEOOOOOOOOOOOOOOO (E PSLVERR, O OKAY), 3 PSLVERR, 15 OKAY
   NOTE  at 1285203.100 ns (test bist_exit): RANGEn writes at offsets 0 to 17: EEEOOOOOOOOOOOOOOO (E PSLVERR, O OKAY), 3 PSLVERR, 15 OKAY
   NOTE  at 1287062.500 ns (test bist_exit): 117 core register accesses, the longest 80.0 ns
   BENCH PASS

The control failed with six lost writes, the first being::

   ERROR at 249123.100 ns (test bist_exit): write of 0000000a to 004 issued 3 core cycles after mbist_en fell ended OKAY and was lost: 004 reads 00000000
   BENCH FAIL (6 errors)

Three earlier forms of the fix ran the same sweep. Refusing the access
with PSLVERR while ``func_rst_n`` was low ended CTRL writes 7 with PSLVERR
and 11 OKAY, and RANGEn 6 and 12, all kept. Gating ``take`` with a flop
cleared by the functional reset, or with ``func_live``, gave the counts of
the table, all kept. None of them could be made as a metal-only change that
meets timing (run ``eco-32``).

4 Commands
==========

The commands were these, at four threads::

   make eco-src
   make check-bist-exit THREADS=4
   make check-bist-exit-netlist THREADS=4 (in make check-scripts-eco)
   signoff run signoff/urial_eq_eco.toml --only lock,design,bench --out build/ci_try/eco

``make check-bist-exit`` took 38 s for both runs. A simulator that does not
exist made it fail with ``FAIL check-bist-exit: bist_exit does not pass on
release 3.2``.

5 Sign-off bench
================

With ``bist_exit`` in the ECO configuration's run list, all 13 runs passed
the sign-off command's bench check in 21 s (``bist_exit`` 1.64 s of 4.0 s of
simulation), and its coverage and mutants gave the figures of run
``bench-32``. Its design check failed on ``bench/runs: 13 runs (at most
12)``, so the run was taken out of the list. The project's own check runs
it on the RTL, the control and the ECO netlist. The 12 runs of the list
pass on the 3.2 sources with unchanged figures (640.0 MS/s, latency 35
cycles, longest access 160.0 ns and 220.0 ns after an APB reset).

6 Not checked
=============

* The sign-off command's gate simulation, the delayed set and the port
  comparison keep their lists of 12 runs and do not run ``bist_exit``. It
  ran on the ECO netlist without delays only.
* Only writes were swept. Reads of CTRL, RANGEn, ERROR and DROPSn across
  the exit, writes of ERROR, and coefficient accesses were not. The longest
  case of the access bound at the exit, a coefficient read that wakes a
  partition, is not built.
* Every point lowers ``mbist_en`` on a core falling edge and leaves BIST
  from its done state. Other phases of ``mbist_en`` against the core clock
  and exits from an unfinished run were not tried.
* Only 6.25 ns and 20 ns were simulated.
