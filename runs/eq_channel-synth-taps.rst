.. ============================================================================
.. eq_channel-synth-taps.rst
.. Trial synthesis of the partition by FIR tap count
.. ============================================================================

==============================
Run eq_channel-synth-taps
==============================

The partition was synthesized at the slow corner with the project's synthesis
script and constraints, once for each of 10, 11 and 12 FIR taps, to set TAPS
nearest the estimate of 18,000 cells. Only the tap parameter of the FIR
instance differed between the three runs.

.. table:: Results

   ===== ============ ============= ========= ======================
   TAPS  All cells    Without       Registers Estimated slack (ns)
                      buffers, ties
   ===== ============ ============= ========= ======================
   10    17,527       17,218        2,745     +0.13
   11    18,601       18,282        2,857     +0.04
   12    19,695       19,385        2,969     +0.18
   ===== ============ ============= ========= ======================

Each tap costs about 1,080 cells (a 16 x 12 multiplier split over two
stages, its delay-line word and its share of the adder tree). TAPS is set to
11, which is 282 cells over the estimate against 782 under it with 10 taps.
The warm-up grows to W = 13, whose next multiple of 4 is still 16, so the
valid discard counts and the latency budget are unchanged.

The estimated slack comes from the synthesis tool's layout estimate and is
not a timing result. Placement timing is recorded in the placement runs.
