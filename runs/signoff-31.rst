.. ============================================================================
.. signoff-31.rst
.. Records renewed with the corrected testbench
.. ============================================================================

===========================================================
Run signoff-31: records renewed with the corrected testbench
===========================================================

The third attempt at release 3.1 (run ``release-3.1``) failed the
partition's record check on ``power_mw``. The records of all three
configurations were therefore renewed with ``--record`` from that
attempt's build (commit 2fcf622, new clone, empty build folder, layouts
equal to release 3.0), each in a whole sign-off run with its own output
folder::

   make signoff-eq_channel THREADS=8 SIGNOFF_ARGS="--record -j 4"
   make signoff-urial_eq THREADS=8 SIGNOFF_ARGS="--record -j 4"
   signoff run signoff/urial_eq_eco.toml --out build/eco/signoff_urial_eq --record -j 4

The ECO top was made by ``make eco-urial_eq THREADS=6`` in the same build,
and its DEF, netlist and GDS equal those of run ``eco-31`` (MD5 145fee9e
and 67a264d7, GDS checksum 307e14a8). The patched RTL was synthesized at
eight threads before the ECO top's run. The top's and the ECO top's runs
went side by side, from two clones of the same commit that share the
build folder, so that each wrote its own rows.

.. table:: Verdicts

   ============== =================================================================
   Configuration  Result
   ============== =================================================================
   eq_channel     SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen,
                  rebuilt, levels, faults, record
   urial_eq       SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen,
                  rebuilt, faults, record
   urial_eq_eco   SIGNOFF PASS urial_eq_eco: 31 passed; not applicable: rebuilt,
                  faults, record
   ============== =================================================================

Only figures of the testbench's workload run changed. Every layout figure
(areas, slacks, endpoints, wire length, cells) kept its recorded value.

.. table:: Changed figures

   ============================ ============ ============
   Figure                       Before       Renewed
   ============================ ============ ============
   power_mw, eq_channel         43.663       41.605
   power_mw, urial_eq           204.904      196.709
   power_mw, urial_eq_eco       204.906      196.712
   bench_full_load_from_ns      38,975       38,993.8
   bench_full_load_to_ns        84,725       84,743.8
   bench_out_msps               626          627.1
   bench_whole_msps             476.8        476.5
   ============================ ============ ============

The power figures fall by 4.7% and 4.0%. The activity of every level is
read from the workload run of the top's testbench in its full-load window,
and that run now releases its reset at a swept phase (run ``bench-32``), so
the window and the traffic inside it moved. Why the same workload draws
4% less in the moved window was not looked into. The throughput and
latency figures are unchanged.

The project's scripts were not run here, and no release was made from the
renewed records.
