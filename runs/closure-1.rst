.. ============================================================================
.. closure-1.rst
.. Whole sign-off of both levels after the closure changes
.. ============================================================================

==========================================
Run closure-1: both levels and all scripts
==========================================

The build folder was empty at the start of this work, so both levels were
rebuilt from the sources in the working build at the commits of the closure
changes. The partition came out of its flow unchanged by those changes. Its
slow and fast timing views are now written on the partition's own slow and
fast parasitics (capacitance scaled by 1.12 and 0.88, as sign-off scales
it) instead of the nominal extraction, which moved the views that the top
is balanced and timed against. The top was therefore rebuilt from its
floorplan on the new views. A later edit of a comment in the top's tree
script rebuilt it from the tree with the same DEF and GDS checksums.

The whole sign-off command was then run with ``--record`` on the partition
(``eq_channel-signoff-3``) and on the top (``urial_eq-signoff-3``), and
``make check-scripts`` ran the project's ten scripts on the same final
databases (``scripts-3``). Every step passed.

::

   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 659 s
   SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS flat timing: no negative slack in any mode at either corner
   PASS ir: combined drop 0.623% within 1.60%
   PASS: every output buffer clock leads its facing flops by 0.4 to 0.8 ns
   PASS check-scripts

The figures below compare the last signed-off runs (``eq_channel-signoff-2``,
``urial_eq-signoff-2``, ``scripts-2``) with these.

.. table:: Before and after

   ====================================== ======================= =======================
   Figure                                 Before                  After
   ====================================== ======================= =======================
   partition setup, hold                  +1.184 ns, +0.041 ns    +1.184 ns, +0.041 ns
   top setup, hold                        +0.321 ns, +0.098 ns    +0.408 ns, +0.100 ns
   flat setup slow, hold fast             +0.545 ns, +0.037 ns    +0.214 ns, +0.019 ns
   flat parasitics                        nominal at both corners corner SPEF of each level
   output buffer clock lead               0.59 ns (placement)     0.405 to 0.746 ns (final)
   partition SRAM clock lead              0.53 to 0.61 ns         0.524 to 0.649 ns
   stricter antenna deck, worst ratio     not run                 199.8, no marker
   combined static drop                   0.630%                  0.623%
   idle and one-channel ratios            8.0%, 27.6%             8.1%, 27.7%
   mutants, all and control               26 of 30, 17 of 20      29 of 30, 18 of 20
   top cell area                          419,718 um2             411,807 um2
   ====================================== ======================= =======================

The flat setup figure fell because flat timing now reads each corner's own
parasitics (run ``spef-corners-1``). Its worst path runs from
``u_mbist.bist_mode`` across the band to the FIR SRAM's BIST write pin in
``u_chan0``. The mutant counts include the extra fault bench, which does
not count at a release; without it they are 28 of 30 and 17 of 20.

The top's die area is 5,627,258 um2 against the goal of 5,628,000 um2, and
the partition's 1,064,661 um2 against 1,065,000 um2.
