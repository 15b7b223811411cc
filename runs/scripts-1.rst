.. ============================================================================
.. scripts-1.rst
.. The project's own scripts on the final views
.. ============================================================================

=================
Run scripts-1
=================

``make check-scripts`` was run on the final netlists, parasitics and layouts
of both levels (the partition of run ``eq_channel-signoff-2`` and the top of
run ``urial_eq-signoff-1``) and on the two whole sign-off reports. It took
4 minutes 21 seconds. Six of the seven scripts pass.

.. table:: Results

   ================= ======== ==============================================================
   Script            Verdict  Figures
   ================= ======== ==============================================================
   check-scan        PASS     20 chains, 15,914 flops, each pattern after the chain's length
   check-xprop       PASS     no control output unknown after reset
   check-flat-timing FAIL     setup +0.545 ns slow; hold -0.070 ns fast (TNS -0.982 ns)
   check-power       PASS     idle cells 7.9% of full load; one channel 27.6% of full load
   check-ir          PASS     0.038% + 0.584% = 0.622% at full load, limit 1.60%
   check-bist        PASS     March SS passes on all 14 SRAMs, done after 5,647 cycles
   check-floorplan   PASS     partition utilization 55.8%, channels 39.84 um
   ================= ======== ==============================================================

The power figures, in mW over each run's window, are given below. SRAM power
comes from the macros' own Liberty at the typical corner.

.. table:: Power from netlist activity

   ============ =========== ========== ===========
   Run          Cells (mW)  SRAM (mW)  Block (mW)
   ============ =========== ========== ===========
   workload     115.234     30.800     146.034
   one_channel  33.932      6.392      40.325
   idle         9.157       0.002      9.159
   ============ =========== ========== ===========

1 Flat timing
=============

The flat run misses hold at the fast corner in every mode on the inputs of
``s_axis_tdata`` into the scheduler's input register:

::

   0.000    1.057 v input external delay
   0.078    1.139 v input78/X (sg13g2_buf_1)
   ...
   0.000    1.237 v u_scheduler.input_data[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   1.351    clock network delay (propagated), capture
   -0.070   slack (VIOLATED)

The port budgets count from the mean clock arrival at the registers. In the
top's own sign-off run the mean is taken over the top's registers and the
same paths hold by +0.101 ns. In the flat run the mean also covers the
partitions' registers, which sit behind the partition's own tree and root
gate, so the reference of the input delay moves and the scheduler's input
register, placed at the west edge, captures 0.29 ns after it. The miss is
therefore a matter of which registers the budget's reference includes, but
the script measures it as it stands, and the item stays open in
``signoff/pending``. A fix would give the top's input registers hold margin
for the flat reference as well, for example by a larger hold margin on the
input ports in the top's repair.

2 Not checked
=============

Each layout flow writes one SPEF from nominal extraction, so both timing
corners of the flat run use the same wires, while sign-off scales them by
1.12 and 0.88.
