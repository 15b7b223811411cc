.. ============================================================================
.. scripts-7.rst
.. Project scripts on the release 2.0 layouts
.. ============================================================================

=====================================================
Run scripts-7: the project's scripts on release 2.0
=====================================================

``make check-scripts THREADS=4`` ran every project script on the final
databases of run ``closure-20`` and on the two whole sign-off runs of run
``signoff-20``, after both had passed. The set now includes the stricter
antenna deck on the partition's GDS alone. Every script passed.

.. table:: Scripts on the 2.0 layouts against release 1.3

   ========================== =========================================== ==========================
   Script                     Release 2.0 (this run)                      Release 1.3 (scripts-6)
   ========================== =========================================== ==========================
   check-scan                 PASS, 20 chains, 16,058 flops; 144 spare    15,914 flops, spares in
                              flops carry both values, none wrong         no chain
   check-capture              PASS, 64 patterns, 982,656 bits, 704 flops  973,440 bits
                              masked
   check-xprop                PASS                                        PASS
   check-flat-timing          PASS, setup +0.312 ns slow, hold +0.010 ns  +0.111 and +0.025 ns, with
                              fast; means within 0.056 ns (slow) and      a tightened output budget
                              0.033 ns (fast); capture +21.891 ns;        and extra hold uncertainty
                              scan_en into the partitions +21.891 and
                              +1.527 ns
   check-power                PASS, idle 7.9%, one channel 27.6% of       8.3%, 27.9% of 150.1 mW
                              145.9 mW
   check-ir                   PASS, 0.038% + 0.541% = 0.579%              0.616%
   check-bist                 PASS, 14 of 14                              same
   check-floorplan            PASS, 55.95% with 32 groups, channels       55.94% with 27 groups
                              39.84 um
   check-lead-eq_channel      PASS, 0.537 to 0.646 ns                     0.608 to 0.697 ns
   check-lead-urial_eq        PASS, 0.494 to 0.689 ns                     0.520 to 0.680 ns
   check-offgrid              PASS                                        PASS
   check-antenna-urial_eq     PASS, worst 147.3                           149.9
   check-antenna-eq_channel   PASS, worst 138.5 on the partition's GDS    138.3
                              alone
   ========================== =========================================== ==========================

The flat script's clock means, midway between early and late, were as
follows.

::

   Corner Level     Flops     Mean  Less top
   slow   top        3913    2.951
   slow   u_chan0    2969    2.961    +0.009
   slow   u_chan1    2969    2.956    +0.005
   slow   u_chan2    2969    2.911    -0.040
   slow   u_chan3    2969    2.896    -0.056
   fast   top        3913    1.226
   fast   u_chan0    2969    1.225    -0.001
   fast   u_chan1    2969    1.223    -0.004
   fast   u_chan2    2969    1.207    -0.019
   fast   u_chan3    2969    1.193    -0.033

The clock balance check was seen to fail on the release 1.2 databases (the
partitions 0.12 to 0.29 ns early at the slow corner); the spare-flop checks
of the scan and floorplan scripts were seen to fail in run ``scan-1``.
