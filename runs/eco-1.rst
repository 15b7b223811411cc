.. ============================================================================
.. eco-1.rst
.. Release 1.3 metal-only ECO of both levels
.. ============================================================================

=============================================
Run eco-1: the release 1.3 ECO on release 1.2
=============================================

Release 1.3 makes the output range symmetric and counts the metal revision
in ID, as a metal-only change of the rebuilt release 1.2 databases
(``build/eq_channel/final`` and ``build/urial_eq/final``, whose DEFs,
netlists and GDS equal those of run ``release-1.2``). The ECO was made by
``make eco-eq_channel eco-urial_eq`` at four threads, and both ECO
configurations were then signed off in whole runs with the PDK's extra DRC
rules and ``--record``.

Patch
=====

The scripts reach every net from registers whose names synthesis keeps, and
check the cell types along the way. In the partition the output register
``u_round.smp_data`` is loaded through a clock gate, so its D inputs carry
the saturated value ahead of the enable. The new bit 0 is

::

   d0 | (sign & ~d1 & ... & ~d13 & ~(not_overflow & round_data[14]))

which loads 0x8001 for a rounded value of -32768 or less. The D net of bit
14 has Metal5 and Via4 in release 1.2, so it is not tapped. With the sign
set, ~d14 equals the overflow flag or ~round_data[14], and those two nets
are tapped instead (R15). The patch takes 16 gates from three spare groups:
g18 beside the saturation gates (7), g22 beside the output register (7) and
g23 (2). At the top, ID bit 0 of the read data register takes
``d0 | (id_word & read_strobe)`` through the a21oi and inverter of group
g09.

Before the patch was fixed, each touched net was queried for its 1.2 wire.
The script prints this table and stops if a touched net has a shape on a
held layer. The pin counts are those after the patch.

::

   net                                      role                      pins  layers
   _15551_                                  d1                           3  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   ...                                      d2 to d13, d0                   Metal1 to Metal4, Via1 to Via3
   _15546_                                  not_overflow                 9  Metal1 Metal2 Metal3 Via1 Via2
   u_round.round_data\[14\]                 r14                          4  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   u_round.round_data\[22\]                 sign                         6  Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
   spare_g18_lo_0 ... spare_g23_lo_2        ties (10)                       Metal1 to Metal4, Via1 to Via3
   _03599_ (top)                            id_word                      6  Metal1 Metal2 Metal3 Via1 Via2
   _03626_ (top)                            read_strobe                  9  Metal1 Metal2 Metal3 Via1 Via2
   _03656_ (top)                            d0                           2  Metal1 Metal2 Metal3 Via1 Via2

No touched net has Metal5 or Via4, so the ``[frozen]`` except entry is not
used. The edited nets, 43 in the partition (17 tapped, 16 new, 10 ties) and
7 at the top (3 tapped, 2 new, 2 ties), were counted from the patch tables
and set as the ``nets_rerouted`` goals before the first ECO sign-off run.
Neither count changed after that. A first draft of the partition patch
used a mux2 and an inverter of g22 for the last AND; its trial route left
two router markers at that mux2's pins, whose tracks the held wires had
taken. An o21ai of g18 with A2 low gives the same NAND, and the patch
took that instead (45 edited nets to 43).

Route
=====

A scratch session read the patched DEF and made every other net special,
its wire turned into special wiring: 22,361 nets in the partition and 18,646
at the top, clock nets included. Only the edited nets were then routed, on
Metal1 to Metal4 with metal-only antenna cures. Detailed routing took 2 s a
level and left no marker. Their wiring was spliced into the patched DEF,
and ``flow/eco/compare_wiring.py`` compared the final DEF with the 1.2 one:

::

   eq_channel   COMPONENTS 62897 in 1.2, 0 changed;  NETS 22388 in 1.2, 27 changed, 16 added
                edited 43 listed, 0 changed but not listed;  clock nets 920 in 1.2, 0 changed
   urial_eq     COMPONENTS 47340 in 1.2, 0 changed;  NETS 18651 in 1.2, 5 changed, 2 added
                edited 7 listed, 0 changed but not listed;  clock nets 1125 in 1.2, 0 changed

The partition's abstract written from the ECO database keeps every pin
and obstruction of the 1.2 LEF (281 pins, 14 obstruction lines;
``flow/eco/compare_lef.py``). Only the order of the supply pins in the file
differs.

Sign-off
========

Both whole runs passed. The frozen check gave, for the partition:

::

   PASS  frozen       10 of 10 items passed
           pass base_layers, ports, pins, pin_order, outline, clock_tree: 0 changes
           pass layer/Metal5, layer/Via4, layer/TopVia1, layer/TopMetal1: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=43
   SIGNOFF PASS eq_channel_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and for the top, with TopVia2 and TopMetal2 held as well:

::

   PASS  frozen       12 of 12 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
   PASS  drc          3 of 3 items passed, 1693 s
           note: black boxes, not checked inside: eq_channel (passed in build/eco/signoff_eq_channel/report.json)
   SIGNOFF PASS urial_eq_eco: 31 passed; not applicable: rebuilt, faults, record

The equivalence check proved each ECO netlist equal to the patched RTL as
synthesized again. The rtl check of the partition left 651 of 9,548
compare points to random simulation, as in release 1.2 (656).

.. table:: Release 1.2 against 1.3, whole sign-off runs

   =========================================== ================ ================
   Figure                                      1.2 (closure-3)  1.3 (eco-1)
   =========================================== ================ ================
   partition setup slack, slow                 +0.395 ns        +0.395 ns
   partition hold slack, fast                  +0.020 ns        +0.025 ns
   partition clock skew                        0.260 ns         0.272 ns
   partition power                             40.24 mW         40.27 mW
   partition drop                              0.035%           0.035%
   partition wire                              1,007,882 um     1,009,718 um
   top setup slack, slow                       +0.130 ns        +0.112 ns
   top hold slack, fast                        +0.045 ns        +0.045 ns
   top power                                   187.46 mW        187.57 mW
   top drop                                    0.581%           0.581%
   cells added, removed, resized, moved        \-               0, 0, 0, 0
   nets rerouted, partition and top            \-               43 and 7
   =========================================== ================ ================

The partition's clock nets kept their wiring, but the new wires beside
them add coupling, so the skew moved by 12 ps and the fast-corner hold
gained 5 ps. The top's setup slack fell by 17 ps through the partition's
new timing views.

Directed cases
==============

The ECO's testbench was run once on the frozen 1.2 netlists of both levels
(``make check-eco-cases CASES_EXPECT=1.2``) and once on the ECO netlists
(``CASES_EXPECT=1.3``). On 1.2 exactly the cases below failed, in every
channel, and every other case passed, among them -32767, +32767, +32768,
the widest positive value and -32768 + 2^k for k from 1 to 14 (R18). On
the ECO netlists none of the 89 lines failed.

::

   Case       ch0                  ch1                  ch2                  ch3
   neg32768   FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001
   negtie     FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001
   neg32769   FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001
   negwidest  FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001       FAIL 8000/8001
   neg32767   PASS 8001/8001       PASS 8001/8001       PASS 8001/8001       PASS 8001/8001
   pos32767   PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff
   pos32768   PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff
   poswidest  PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff       PASS 7fff/7fff
   ...
   id         FAIL 45510100/45510101
   PASS eco-cases: 17 of 89 cases fail, as on release 1.2

Not run here
============

The project's scripts on the ECO databases and the release run from a new
clone are recorded in runs ``scripts-6`` and ``release-1.3``.
