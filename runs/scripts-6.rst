.. ============================================================================
.. scripts-6.rst
.. Project scripts on the release 1.3 ECO databases
.. ============================================================================

=====================================================
Run scripts-6: the project's scripts on the ECO
=====================================================

``make check-scripts-eco THREADS=4`` ran every project script on the ECO
databases of run ``eco-1`` and on its two whole sign-off runs, once both
reports said PASS (26 min 53 s). The inputs were checked by checksum
against those of the sign-off runs before the start. Thirteen of the
fourteen scripts of that set passed. The changed-mask comparison, added to
the set afterwards, was run on its own (``make check-masks``) on the same
GDS files, and the floorplan check was run again after the fix below.

The floorplan check failed. Its rule holds every spare's inputs on its
group's ties, and 39 input pins were off them: exactly those of the 18
spares that the patch rewires (16 in groups g18, g22 and g23 of the
partition, 35 pins, and 2 in g09 of the top, 4 pins). The check now reads
each level's patch report, lets the spares named there leave their ties
and fails any of them whose inputs are all still tied. It passed on the
ECO databases with the reports, and failed without them and on the 1.2
DEFs with them.

.. table:: Scripts on the ECO databases against release 1.2

   ========================== =========================================== ==========================
   Script                     ECO (this run)                              Release 1.2 (scripts-5)
   ========================== =========================================== ==========================
   check-eco-cases            PASS, 0 of 89 cases fail, ID 0x4551_0101    17 of 89 fail, as expected
   check-scan                 PASS, 20 chains, 15,914 flops               same
   check-capture              PASS, 64 patterns, 973,440 bits, 704 flops  same
                              masked
   check-xprop                PASS, patched RTL                           PASS
   check-flat-timing          PASS, setup +0.111 ns slow, hold +0.025 ns  +0.128 and +0.021 ns
                              fast; capture +21.252 ns; scan_en into the
                              partitions +21.252 and +1.442 ns
   check-power                PASS, idle 8.3%, one channel 27.9% of       150.051 mW, 8.3%, 27.9%
                              150.155 mW
   check-ir                   PASS, 0.035% + 0.581% = 0.616%              0.616%
   check-bist                 PASS, all 14 SRAMs                          same
   check-floorplan            PASS with the patch reports, 55.94%,        PASS
                              27 and 16 spare groups, 39.84 um channels
   check-lead-eq_channel      PASS, 0.608 to 0.697 ns                     0.594 to 0.684 ns
   check-lead-urial_eq        PASS, 0.520 to 0.680 ns                     same
   check-offgrid              PASS                                        PASS
   check-antenna-urial_eq     PASS, worst 149.9, 437 gates marked         149.9, 435 gates
   check-antenna-eq_channel   PASS, worst 138.3, 178 gates marked, none   not run in 1.2; on the 1.2
                              over 180                                    GDS now: 138.3, 176 gates
   check-masks                PASS, Metal1 to Metal4 and Via1 to Via3     \-
                              changed at both levels
   ========================== =========================================== ==========================

Every SRAM lead of the partition moved up by about 14 ps although no clock
net changed its wire: in the slow extraction the coupling of the root net
``clknet_0__00146_`` grew by 12.0 fF and of ``clknet_leaf_22__00146_`` by
6.6 fF, from new wires beside them. The leads stay inside 0.44 to 0.76 ns.
The only new gate marked by the stricter antenna deck is the D input of
``u_round.smp_data[0]``, at a ratio of 129.0.

The four-state script simulates the RTL only, as in release 1.2. Run on the
netlists as a probe, it found 15 ``scan_out`` bits unknown over 5,862
cycles on both the 1.2 and the ECO netlists, which the verification
datasheet already lists; the ECO does not change it.
