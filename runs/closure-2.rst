.. ============================================================================
.. closure-2.rst
.. Whole sign-off with the capture mode and full-load power
.. ============================================================================

===================================================
Run closure-2: capture mode and full-load power
===================================================

Release 1.1 adds the scan capture mode to both levels' constraints and
sign-off, names the steady full-load window of the workload run as the
power window of both levels, and adds the capture simulation and the
stand-alone hand-off constraints. The RTL did not change.

Both levels were rebuilt from the sources in a new clone at commit
``a30fddc`` with an empty build folder, since the constraints are an input of
every layout stage. The final DEFs and netlists of both levels have the same
checksums as those of run ``release-1``, so the capture mode and the power
window were judged on the release 1.0 layouts.

The whole sign-off command ran with ``--record`` on the partition
(``eq_channel-signoff-4``) and on the top (``urial_eq-signoff-4``), and
``make check-scripts`` ran the ten scripts of that commit on the same final
databases. ``check-flat-timing``, ``handoff-sdc``, ``check-handoff-sdc`` and
``check-capture`` then ran at their own commits on the same databases, the
last two within ``make handoff`` (``scripts-4``).

::

   SIGNOFF PASS eq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS urial_eq: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS ir: combined drop 0.805% within 1.60%
   PASS flat timing: no negative slack in any mode at either corner
   PASS hand-off SDC check: every port's setup and hold slack equal to 1 ps in 4 modes
   PASS check-scripts

1 Capture mode
==============

In capture ``test_mode`` is held at 1, ``scan_en`` is free with its input
budget of 40% of the 50 ns period against both clocks, and both clocks run
at 50 ns. Setup and hold are signed off at the slow, typical and fast
corners at both levels.

.. table:: Capture mode slack from the sign-off runs

   ============ ============= ============= ==============
   Level        Setup, slow   Hold, fast    Hold, slow
   ============ ============= ============= ==============
   eq_channel   +26.981 ns    +0.041 ns     +0.144 ns
   urial_eq     +24.263 ns    +0.100 ns     +0.332 ns
   ============ ============= ============= ==============

With the synchronizers bypassed in capture, the top's crossing check found
762 paths from both reset ports with no listed scheme. They are listed for
capture alone with scheme ``other``, and their reason is the scan test
protocol of the interface datasheet, Section 11.1, which changes a reset only
while no clock pulses. The crossing bounds between the two clocks keep their
place in capture with the protocol's one-domain capture pulse as their
reason. Because ``scan_en`` carries an input delay on both clocks, its paths
counted from the other clock now also fall under those bounds, and the top's
excepted endpoints rose from 5,066 to 16,916. Each scan multiplexer keeps its
setup and hold check against its own clock.

2 Partition views and the flat run
==================================

The partition's Liberty views stay as they were, written in func with
``scan_en`` at 0, so they carry no arc from ``scan_en`` or ``scan_in``. The
top's shift and capture timing through the partitions therefore rests on
the flat run, which now times capture at both corners beside func, shift
and mbist.

.. table:: Flat timing of both levels' netlists on each corner's SPEF

   ======== ============= ============= ===================================
   Mode     Setup, slow   Hold, fast    Note
   ======== ============= ============= ===================================
   func     +0.214 ns     +0.019 ns     as in run release-1
   shift    +26.701 ns    +0.019 ns
   capture  +24.177 ns    +0.019 ns
   mbist    +0.214 ns     +0.019 ns
   ======== ============= ============= ===================================

The worst ``scan_en`` paths through the partitions' ``scan_en`` pins give
+24.177 ns of setup at the slow corner and +0.674 ns of hold at the fast
corner. The setup figure belongs to a path counted from the ``apb_clk``
budget and bounded by the crossing's 50 ns. Against its own clock the worst
setup is +24.531 ns. The worst hold path is shown below.

::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_chan2/u_correction.u_sram.read_word[63]$_DFFE_PP_
     1.155   1.155   clock network delay (propagated)
     0.000   1.155 v input external delay
     0.019   1.174 v scan_en (in)
     0.066   1.240 v load_slew3193/X (sg13g2_buf_2)
     0.060   1.300 v load_slew3596/X (sg13g2_buf_8)
     0.133   1.433 v load_slew3760/X (sg13g2_buf_1)
     0.109   1.542 v load_slew3761/X (sg13g2_buf_1)
     0.114   1.657 v load_slew3773/X (sg13g2_buf_1)
     0.128   1.785 v u_chan2/hold3370/X (sg13g2_dlygate4sd1_1)
     0.056   1.841 v u_chan2/input2820/X (sg13g2_buf_8)
     0.003   1.844 v u_chan2/u_correction.u_sram.read_word[63]$_DFFE_PP_/SCE
            -0.097   library hold time
             0.674   slack (MET)

3 Power at full load
====================

The workload run now prints its steady window, from 40,409.4 ns to
92,688.9 ns, as ``FIGURE full_load_from_ns`` and ``full_load_to_ns``, and both
configurations name them. Within that window all four channels stream at
the full rate, so each partition draws more than over the whole run with its
set-up and drain.

.. table:: Sign-off power and static drop, typical corner

   ============ ================= ================= ================= =================
   Level        Power, release-1  Power, closure-2  Drop, release-1   Drop, closure-2
   ============ ================= ================= ================= =================
   eq_channel   24.82 mW          38.68 mW          0.038%            0.050%
   urial_eq     120.39 mW         180.08 mW         0.585%            0.755%
   combined                                         0.623%            0.805%
   ============ ================= ================= ================= =================

The top counts each partition copy at the partition's 38.68 mW, so the
four copies give 154.71 mW of the top's 180.08 mW and its own cells and
output buffers 25.37 mW. The plan expected about 149 mW. The difference is
the partitions' steady draw, which is 20% above their average over the
project's power window (32.16 mW for ``u_chan0``, from the enabling write to
the end of the run). The top's worst drop is 0.722% on VDD and 0.755% on
VSS, against 0.8%, at a cell in the band near x = 2,000 um. The partition's
is 0.039% on VDD and 0.050% on VSS.

The project's power ratio check keeps its own window, from the enabling
write to the end of each run, because the simulator's activity has a start
time and no end. Its full-load figure of 145.8 mW is therefore lower than
the sign-off's 180.1 mW, which makes its idle and one-channel ratios
(8.1% and 27.7%) larger than they would be against the steady window.

4 Capture simulation
====================

``make check-capture`` ran the scan test protocol on the final netlists of
both levels: 32 random patterns on each clock, loaded through all 20 chains,
one capture pulse on one clock, unloaded while the next pattern loaded, and
every unmasked flop compared with the value that the same netlist computes
in one cycle from the same state set directly into each flop. Setting the
state directly runs as a simulation of its own, because a testbench that
holds force statements, even unused ones, ran about 20 times slower
throughout.

::

   PASS capture: 64 patterns, 973,440 bits compared, 704 flops masked, BIST passed after the exit, 96 s

.. table:: Capture simulation by clock and partition

   ========== ========= ========== =========== ========
   Group      Patterns  Compared   Mismatches  Masked
   ========== ========= ========== =========== ========
   core_clk   32        486,720    0           22,528
   apb_clk    32        486,720    0           22,528
   top        64        258,944    0           8,192
   u_chan0    64        178,624    0           9,216
   u_chan1    64        178,624    0           9,216
   u_chan2    64        178,624    0           9,216
   u_chan3    64        178,624    0           9,216
   ========== ========= ========== =========== ========

The 704 masked flops are the read-word registers of the 14 SRAMs, one a
read data bit, all through their D pins. A scan run with an empty mask gave
3,443 mismatches, every one an unknown value on such a register. After the
last unload the testbench left test mode with both resets low, found
``mbist_done`` low after the reset release, and ran a BIST to
``mbist_done`` after 5,647 core cycles with ``mbist_fail`` low.

The check failed on two bad inputs, each a damaged copy made by
``scripts/damage.py``:

.. table:: Capture check on bad inputs

   ================================================ ==========================================
   Bad input                                        Result
   ================================================ ==========================================
   order file with the first two flops of chain 16  FAIL, 16 mismatches, among them
   swapped (``order-swap``)                         ``\u_scheduler.input_data[25]$_DFFE_PP_``
   partition netlist with the scan select of its    FAIL, 107,438 mismatches
   first scan flop tied low (``scan-select``)
   ================================================ ==========================================

5 Hand-off constraints
======================

``make handoff-sdc`` wrote 24 plain constraint files, one for each level,
mode and corner, and ``make check-handoff-sdc`` timed every port of both
levels with the committed and with the plain files in 48 router sessions
(27 s):

::

   largest difference of a port or the design: 0.000000 ns
   PASS hand-off SDC check: every port's setup and hold slack equal to 1 ps in 4 modes

The committed constraints pick a different reference register at each
corner, for every clock, and the same one in all four modes. The pick of a
session with all three corners loaded, which is nearest the mean at every
corner, moved port slacks by 1 ps on many ports and by up to 60 ps on the
APB outputs at the slow corner. The arrival times of the two registers
differ by 0.1 ps, and the difference comes from the clock reconvergence
credit of the tree branch that the slow pick shares with the registers that
drive ``apb_prdata``. Each corner therefore has its own file. The same
credit is present in the committed constraints: a reference register inside
the block's tree earns up to about 0.1 ns on port paths that share its
branch, which a register outside the block would not.

The comparison failed on two bad inputs: the top's func file at the slow
corner with the fast corner's ``core_clk`` register in place of the slow
one (348 faults, for example ``m_axis_tdata[0]`` hold 0.566 ns against
0.547 ns), and every reference pin replaced by the corner's mean latency as
one number (12,540 faults, stream inputs of the top 0.170 ns too optimistic
at the slow corner).

6 Not checked in this run
=========================

The plain constraints were timed by the router alone, not by the sign-off
command's extraction. The router's own slack differs from the sign-off's by
up to 92 ps on some partition ports with either file. The capture patterns
on ``apb_clk`` change few flops (about 7 a capture), since the APB registers
mostly hold their values. The top's drop at full load leaves 0.045% of its
0.8% share. No ATPG tool is installed, so no pattern set or stuck-at
coverage figure was made.
