.. ============================================================================
.. bistentry-3.rst
.. Functional clear at BIST entry, timed into every endpoint
.. ============================================================================

==============================================================================
Run bistentry-3: the functional clear at BIST entry, timed into every endpoint
==============================================================================

1 Result
========

At BIST entry (edge E, at which ``u_mbist.func_hold`` rises) the functional
reset is asserted through ``u_func_reset_sync`` and reaches 2,316 flops
asynchronously. Their clear-to-Q arcs then change 6,878 endpoints: 410 SRAM
pins, 1,003 clock gate enables, 5,460 flop inputs (3,147 D and 2,313 SCD) and
the five stream handshake ports. Each endpoint was timed flat on the signed-off
3.0 databases with the 5% derate of the constraints, from ``func_hold`` through
the clears to the setup of E+1 and the hold of E.

At the fast corner every endpoint settles. At the slow corner the clear
reaches the tree's flops 1.85 to 5.64 ns after E, the endpoints settle up to
10.20 ns after E, and 3,800 endpoints do not settle before E+1. 3,719 of them
fall into 14 groups whose consequence is contained, each with its reason in
``tests/bist_clear_contained.txt``.

The other 81 are not contained. They are the D inputs of the core side of the
register unit (``u_regs``): its handshake state, ``core_ack``,
``resp_error``, ``cfg_req``, ``cfg_wake``, ``cfg_select``, ``wake_count`` and
the 64 bits of ``resp_data``. They fail setup by 3.91 to 4.53 ns. A
coefficient access that is in ``CORE_RELEASE`` at E+1 samples ``cfg_ack``
while the clear pulls it low, and a split outcome can leave the access
unanswered on the APB bus. A register read taken at E+1 loads ``resp_data``
from busy and enable bits that are still changing. Both break the interface
datasheet (Sections 7 and 9), so release 3.0 needs the fix of Section 6.
``make check-bist-clear`` fails on 3.0 for these 81 endpoints alone.

2 Check
=======

``make check-bist-clear`` runs ``scripts/bist_clear_timing.tcl`` in one
router session a corner, as the flat timing check does. The session reads
both final netlists, the mode ``func`` of ``constraints/urial_eq.sdc`` with
propagated clocks and its derates (early 0.95, late 1.05), and the corner's
SPEF of the top and of the partition under each of its four instances. It
enables the preset and clear arcs and reports, for every endpoint, the worst
setup path and the worst hold path from ``func_hold`` through the outputs of
the synchronizer's two stages. Times after E are counted from the clock's
arrival at ``func_hold``'s clock pin.

Two figures show that the endpoint set is complete. The router's fanout of
the synchronizer's second stage clears 2,316 flops, and
``scripts/check_bist_clear.py`` finds the same 2,316 instances by walking the
functional reset tree through both netlists' buffers, delay cells and the
test multiplexer. The fanout of all cleared flops holds 9,594 endpoints,
which are the 6,878 timed ones, the 2,316 clear inputs themselves, 395
antenna diodes and five scan outputs that the constraints leave untimed in
``func``. Any other untimed endpoint, a missing path or a disagreement
between the two counts fails the check.

An endpoint that does not settle fails unless a group of the contained list
takes it. A group names a kind, the reset that clears the endpoint's own flop
and pin patterns, and it must give its reason. A clock gate is taken only if
every clock pin behind it, through buffers and further gates, belongs to a
flop of the functional reset or to an unreset flop that a group takes. The
check writes each corner's endpoint report (``slow_endpoints.txt`` and
``fast_endpoints.txt``) and, for the delayed simulations, the setup and hold
checks of every contained endpoint that does not settle, as lines
``bist_entry INSTANCE CHECK`` with the simulator's instance names.
``tests/bist_entry_contained.txt`` is that file for release 3.0.

3 Inputs and commands
=====================

The signed-off 3.0 databases were read in place from
``/var/cache/urial-eq/build30`` and not written to.

.. table:: Databases of release 3.0 read here

   ====================== ================================
   File                   MD5
   ====================== ================================
   urial_eq.v             62a3098158275f6b4c96b36e5aec121f
   urial_eq_slow.spef     31c94f18921f8a5ecc06d6bf6be316cb
   urial_eq_fast.spef     01ac1297da5d907942902d40ff535f02
   eq_channel.v           6bc2f4da955419b749e5d2800e3dc54f
   eq_channel_slow.spef   acb4c514f81640603b1342c8baa3e775
   eq_channel_fast.spef   a891ad7463c3fcca725a9ce98deeadce
   ====================== ================================

``FINAL`` stands for the six view variables with ``CLEAR_SPEF_RULES``
empty, as in run ``bistentry-1``. The runs were these, at four threads::

   make check-bist-clear FINAL(3.0) CHECK_BUILD=build/clear30 CLEAR_CLASSIFIER=tests/bist_entry_contained.txt
   make check-bist-clear FINAL(3.0) CHECK_BUILD=build/clear30_bad CLEAR_CONTAINED=build/clear30_bad/contained.txt
   make check-bist-clear FINAL(3.0) CHECK_BUILD=build/clear30_control CLEAR_CONTAINED=build/clear30_control/contained.txt

Each took about 20 s for both corners.

4 Figures
=========

The endpoints are counted below by kind. "Unsettled" counts those that
miss the setup of E+1 or the hold of E at the slow corner, and "failing"
those of them that no group takes. At the fast corner none is unsettled.

.. table:: Endpoints of the clear, release 3.0 (worst slacks in ns)

   ========== ========= ========= ======= ======== ======== ======== ========
   Kind       Endpoints Unsettled Failing Setup    Hold     Setup    Hold
   \                    slow      slow    slow     slow     fast     fast
   ========== ========= ========= ======= ======== ======== ======== ========
   SRAM pin   410       370       0       -3.592   +3.265   +2.067   +1.290
   gate       1,003     861       0       -4.268   +2.874   +1.884   +1.072
   flop       5,460     2,564     81      -4.740   +0.957   +1.559   +0.338
   port       5         5         0       -3.359   +2.595   +0.014   +1.038
   ========== ========= ========= ======= ======== ======== ======== ========

The clear's own arrival and the endpoints' settling are given below in ns
after E. At the slow corner the unsettled endpoints settle 3.56 to 10.20 ns
after E, so each has settled well before the setup of E+2.

.. table:: Arrival of the clear and of its endpoints after E (ns)

   ================================== ============== ==============
   Item                               Slow           Fast
   ================================== ============== ==============
   clear at the tree's flops          1.852 - 5.641  0.752 - 2.361
   endpoints, earliest to latest      0.854 - 10.200 0.345 - 4.293
   ================================== ============== ==============

The unsettled SRAM pins are 26 to 65 on each partition's three macros and 75
on each output buffer. Of the unsettled gates 345 are the top's and 516 the
partitions'.

5 Classes
=========

Every unsettled endpoint is a design case. The groups of the contained list
and the endpoints that each takes at the slow corner are listed below. The
``fir-taps`` group takes no endpoint itself but covers clock pins behind
gates.

.. table:: Contained groups, slow corner

   ================ ===== ========= ===================================================
   Group            Kind  Endpoints Reason in short
   ================ ===== ========= ===================================================
   held             flop  1,520     the flop is itself cleared until BIST ends
   scan-data        flop  61        SCD of a flop on the core reset or without one,
                                    not selected while scan_en is low
   wake-masked      flop  3         ``partition_wake`` D stays 1, as ``bist_wake`` is
                                    high since E and enters the same NAND gate
   read-done        flop  14        only enables ``read_word``, which the next read
                                    loads again before use
   root-enable      flop  4         the partition's clock gate enable, which can
                                    change the pulse at E+2 alone
   unit-data        flop  4         partition data under functional valid flags
   fir-taps         flop  0         taps loaded after ``taps_full`` and rewritten
                                    coefficients
   merge-data       flop  557       merge beats, tags and prefetch under functional
                                    flags and pointers
   scheduler-data   flop  256       held beats under ``channel_valid`` and
                                    ``transit_valid``
   stream-data      flop  64        ``m_axis_tdata`` while ``m_axis_tvalid`` is low
   gate-sinks       gate  861       every clock pin behind the gate holds contained
                                    state, verified by the check
   sram-buffers     sram  289       traffic discarded, March w0 writes every word
                                    before any read
   sram-coeffs      sram  81        coefficients undefined after BIST
   port-handshake   port  5         the port flops are already 0 from E
   ================ ===== ========= ===================================================

The partitions' clock gate enable registers (``clock_enable``) sample the
partition's activity at E+1 while the clear changes it. The root gate then
passes a wrong, late or short pulse at E+2 at most, because ``wake`` is high
from E+1 and sets the enable at E+2. Behind that gate every flop is held in
the functional reset, unreset and written before it is read, or on the core
reset with its D settled. The wrappers' BIST registers have D equal to Q until
``bist_mode`` rises at E+5, ``read_done`` is reloaded from settled inputs, and
every SRAM sees ``A_MEN`` and ``A_BIST_MEN`` low. The wrappers' fail flags are
cleared by ``bist_clear`` before the first BIST access reaches the macros at
E+9, and ``u_mbist``, which holds BIST_FAIL and the STATUS BIST bits, is
reached by no unsettled path.

6 Not contained: the register unit's core side
==============================================

The path below is one of the 81. The clear reaches the FIR memory's
``cfg_ack`` in ``u_chan3`` 5.2 ns after E and goes on into the register
unit's handshake state::

   Startpoint: u_mbist.func_hold$_DFFE_PP0P_
   Endpoint: u_regs.core_state[1]$_DFFE_PP0P_
      3.077    3.077   clock network delay (propagated)
      0.509    3.586 ^ u_mbist.func_hold$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      0.279    4.097 v u_func_reset_sync.second_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.287    8.575 v u_chan3/u_fir.cfg_ack$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      0.449    9.950 v u_chan3/output2915/X (sg13g2_buf_1)
      0.141   12.801 v _12996_/Y (sg13g2_o21ai_1)
               12.801   data arrival time
      2.734    8.984   clock network delay (propagated)
     -0.350    8.677   library setup time
               -4.125   slack (VIOLATED)

The handshake state, ``core_ack``, ``resp_error`` and the ``cfg_*``
registers are on the core reset, so BIST does not hold them. BIST
aborts an access that waits for the partition, but an access whose
``cfg_ack`` was high at E is in ``CORE_RELEASE`` at E+1 and leaves it on the
fall of ``cfg_ack``, which the clear now brings 4 to 5 ns late. If the state
moves to ``CORE_ACK`` while ``core_ack`` stays low, the APB side waits for an
acknowledge that never comes, until a reset. The interface datasheet allows a
BIST entry during an access and says that it can only shorten it (Section
7.1). A register read taken at E+1, which BIST allows for STATUS and
BIST_FAIL, loads ``resp_data`` while the busy bits are falling, where the
datasheet has them read 0 during BIST (Section 7). Paths from ``ctrl_enable``
and the busy bits into ``take`` are masked in the RTL by ``bist_active``,
which is high from E-1, but the netlist was not examined for that.

The fix must hold the register unit's core side at E+1. A spare flop of the
top takes ``func_entry`` (``hold_entry & ~test_mode``), so that its output is
high for the cycle from E to E+1 only. Spare gates then remove ``take`` and
hold the ``CORE_CFG`` and ``CORE_RELEASE`` exits in that cycle, so the unit
decides at E+2, when every input has settled (10.20 ns against 12.5 ns
after E). ``resp_data`` is loaded only on ``take`` or while ``cfg_req`` is
set, which is never the case at E+1, so it is held too. This takes one
``sg13g2_sdfrbpq_1`` and four or five gates of the top's 16 spare groups, and
no partition change. A partition clock stop alone would not fix it, because
the clear pulls ``cfg_ack`` and the busy bits low whether or not the
partition's clock runs.

7 Base-layer fix of the contained groups
========================================

The contained groups are base-layer weaknesses. Their fix stops every clock
that can sample the clear before it has settled. In each partition the root
gate's enable register takes ``(wake | activity | bist_mode) & ~(bist_data &
~bist_mode)``, and the top drives ``bist_data`` high from E-1 to E+1 with
``func_entry`` and the same one-cycle flop. The enable is then low at E and
E+1, the partition's clock gives no edge at E+1 or E+2, and it runs again
from E+3. ``bist_data`` is low in function mode and before the March, and the
wrappers take it only with ``bist_mode``, which rises at E+5. This needs an OR
of the top's spare groups and two gates (a NOR and an AND-type gate) of each
partition's spare groups. The top's own gates, merge buffers and
``read_done`` flops would need the same hold at E+1 on their enables, which
is a base-layer change of the merge and the scheduler.

8 Bad input and control
=======================

With the ``merge-data`` group removed from the list, the check fails on 638
flop inputs (the 81 of Section 6 and 557 merge registers) and on 286 gates
whose sinks include merge registers, for example::

   slow: gate clockgate$_13 of group gate-sinks clocks 7 pins whose state is not contained, for example
   u_merge.skid_data[22]$_DFFE_PP_/CLK
   FAIL bist clear timing

With two groups added for the 81 endpoints in a copy of the list, which is
not committed, the check passes::

   PASS bist clear timing: every endpoint of the clear settles between the hold of E and the setup of E+1
   or is in a contained group, at both corners

9 What failed or was not checked
================================

``make check-bist-clear`` fails on release 3.0 and is a step of ``make
check-scripts``, which fails with it until the register unit is fixed. The fix
of Section 6 is a sketch. It was not made, timed or simulated, and its
spare gates must mask ``take`` and the exits at single gates to give no
glitch.

Some reasons rest on reading the netlist or the RTL, not on the timer. The
masking of ``partition_wake`` was read from its NAND gates. The unreset data
groups rest on the RTL's valid, count and pointer flops, which the zero-delay
runs from an unknown start support after a core reset. The sinks of each
partition's root gate were reasoned, not checked by the script. SCD paths
are taken as harmless because ``scan_en`` is low, although the cell models
check SCD setup and hold regardless of SCE. A STATUS read or a coefficient
access at E+1 was not simulated.

The classifier file lists setup and hold checks only. The cell models give a
gate's sinks a whole pulse or an unknown one, never a short one, so no width
check is listed. It names instances with the simulator's prefix
``urial_eq_tb.dut.u_netlist``, which the classifier must strip or expect.
