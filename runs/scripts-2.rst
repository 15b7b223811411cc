.. ============================================================================
.. scripts-2.rst
.. The project's own scripts after the input hold ECO
.. ============================================================================

=================
Run scripts-2
=================

``make check-scripts`` was run again on the top of run
``urial_eq-signoff-2`` and the unchanged partition of run
``eq_channel-signoff-2``. It took 3 minutes 21 seconds, and all seven
scripts pass.

.. table:: Results

   ================= ======== ==============================================================
   Script            Verdict  Figures
   ================= ======== ==============================================================
   check-scan        PASS     20 chains, 15,914 flops, each pattern after the chain's length
   check-xprop       PASS     no control output unknown after reset
   check-flat-timing PASS     setup +0.545 ns slow, hold +0.037 ns fast, every mode
   check-power       PASS     idle cells 8.0% of full load; one channel 27.6% of full load
   check-ir          PASS     0.038% + 0.592% = 0.630% at full load, limit 1.60%
   check-bist        PASS     March SS passes on all 14 SRAMs
   check-floorplan   PASS     partition utilization 55.8%, channels 39.84 um
   ================= ======== ==============================================================

The power figures, in mW over each run's window, are given below. SRAM power
comes from the macros' own Liberty at the typical corner.

.. table:: Power from netlist activity

   ============ =========== ========== ===========
   Run          Cells (mW)  SRAM (mW)  Block (mW)
   ============ =========== ========== ===========
   workload     115.384     30.800     146.184
   one_channel  33.998      6.392      40.390
   idle         9.269       0.002      9.271
   ============ =========== ========== ===========

Both timing corners of the flat run use the same nominal SPEF of each level,
while sign-off scales the wires by 1.12 and 0.88, so the flat figures are
not corner-exact.
