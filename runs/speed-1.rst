.. ============================================================================
.. speed-1.rst
.. Release 2.0 layouts timed at 6.25 ns
.. ============================================================================

=========================================================
Run speed-1: the release 2.0 layouts at 6.25 ns
=========================================================

The final databases of release 2.0, built from commit ``1822ed1`` in the
release clone's build folder ``/var/cache/urial-eq/release20-build``, were
timed with the 160 MHz constraints of this branch (core clock 6.25 ns in
func and mbist, 50 ns in shift and capture, 5% OCV, 215 ps and 50 ps of
uncertainty, port budgets unchanged). Nothing in the layouts was changed.
Each level was timed alone and the block flat, in the four modes at the
slow and fast corners, by the study script of this branch::

   make speed-study THREADS=4 SPEED_BUILD=/var/cache/urial-eq/release20-build \
       SPEED_LABEL=speed-1 SPEED_CSV=runs/speed-1-groups.csv

The sessions ran the Tcl script as committed in ``852a7a0``, and the
tables and the CSV were written again from their records by the script of
``39b902c`` (``SPEED_REUSE=1``). The script runs the router once for each
level, mode and corner, two sessions of two threads side by side. The 24
sessions took 55 s, and no session used more than 1.6 GB. The partition is
read from its netlist and SPEF, the top from its netlist and SPEF with the
partition's Liberty views of the same corner, and the flat block from both
netlists with the partition's SPEF read under each of the four instances.
The cells are the PDK's ``slow_1p08V_125C`` and ``fast_1p32V_m40C``, the
SRAMs ``slow_1p08V_125C`` and ``fast_1p32V_m55C``. The router checks
recovery and removal by default (``sta_recovery_removal_checks_enabled``
reads 1), and the script reports them apart from setup and hold.

The partition views are those of ``eq_channel/abstract``, which holds the
``READY`` mark and which the top's layout and sign-off read. The folder
``urial_eq/abstract`` holds the views that the top's flow writes for
itself until the partition's final views are marked ready. With them the
top gives +0.097 ns instead of +0.312 ns at 7.142 ns, and -0.795 ns with
288 failing endpoints instead of -0.580 ns with 212 at 6.25 ns.

The constraints of modes func and mbist are the same (``mbist_en`` gets
no case value in either), so every figure of mbist equals that of func and
only func is shown below. The merged mode and the typical corner were not
timed.

Loading and the check at 7.142 ns
=================================

The port budgets count from the register whose clock arrival lies nearest
the mean, and the constraints pick that register from the arrivals they
see when they are read. The script therefore reads the SPEF, then the
constraints with ``::clock_tree_built`` set, then the SPEF again, since a
port load set after a SPEF is timed wrongly until it is read again. The
project's flat check reads the constraints before any SPEF, and so picks
the register from arrivals without wires.

The constraints of ``1822ed1`` (``make speed-sdc``, 7.142 ns) were timed
the same way in mode func (``make speed-study SPEED_SDC_DIR=build/speed-sdc-1822ed1
SPEED_MODES=func``). The figures below compare them with sign-off's
(run ``signoff-20``) and the flat script's (run ``scripts-7``).

.. table:: Release 2.0 at 7.142 ns, recorded and reproduced (ns)

   ============================ ========== ================ =======================
   Figure                       Recorded   This loading     Constraints read first
   ============================ ========== ================ =======================
   partition setup, slow        +0.471     +0.471           +0.471
   partition hold, slow         +0.140     +0.140           +0.140
   partition setup, fast        +2.690     +2.691 recovery, +2.675 recovery,
                                           +2.764 setup     +2.748 setup
   partition hold, fast         +0.022     +0.022           +0.022
   top setup, slow              +0.312     +0.312           +0.312
   top hold, slow               +0.208     +0.208           +0.261
   top setup, fast              +2.320     +2.319           +2.400
   top hold, fast               +0.058     +0.056           -0.008 (6 endpoints)
   flat setup, slow             +0.312     +0.312           +0.312
   flat hold, fast              +0.010     +0.022           +0.010
   ============================ ========== ================ =======================

Sign-off's setup figure is the least of setup and recovery, which is why
the partition's fast figure (+2.690) is a recovery path here (+2.691). Read
as sign-off reads it, the top agrees within 2 ps. Read with the constraints
first, the top's hold at the fast corner fails by 8 ps on ``s_axis_tdata``
into ``u_scheduler.input_data``, which passes at +0.056 ns read the other
way. The flat hold of +0.010 ns in run ``scripts-7`` is the same input,
``s_axis_tdata[57]``. Read as sign-off reads it, that input holds by
+0.036 ns flat, and the worst flat hold is +0.022 ns inside a partition
(``cfg_command_wdata`` into the correction SRAM's A_DIN), as in the
partition alone.

Summary at 6.25 ns
==================

The sessions gave the following figures. Setup includes output ports and
the crossing bounds, recovery and removal are counted apart, and a failing
endpoint is a pin with negative slack.

.. table:: Worst slack and failing endpoints by level, mode and corner (ns)

   ======= ======= ====== ======= ======== ===== ======== ===== ======== ===== ======== =====
   Level   Mode    Corner Setup   TNS      Fails Hold     Fails Recovery Fails Removal  Fails
   ======= ======= ====== ======= ======== ===== ======== ===== ======== ===== ======== =====
   channel func    slow   -0.421  -8.612   61    +0.140   0     +0.102   0     +0.322   0
   channel func    fast   +2.229  0        0     +0.022   0     +2.156   0     +0.114   0
   channel shift   slow   +26.614 0        0     +0.140   0     +26.352  0     +0.322   0
   channel shift   fast   +28.479 0        0     +0.022   0     +28.406  0     +0.114   0
   channel capture slow   +26.585 0        0     +0.140   0     +26.352  0     +0.322   0
   channel capture fast   +28.446 0        0     +0.022   0     +28.406  0     +0.114   0
   top     func    slow   -0.580  -41.548  212   +0.208   0     +1.862   0     +0.797   0
   top     func    fast   +1.427  0        0     +0.056   0     +4.326   0     +0.269   0
   top     shift   slow   +26.678 0        0     +0.208   0     +44.433  0     none     0
   top     shift   fast   +28.611 0        0     +0.056   0     +47.721  0     none     0
   top     capture slow   +24.053 0        0     +0.208   0     +44.433  0     none     0
   top     capture fast   +27.517 0        0     +0.056   0     +47.721  0     none     0
   flat    func    slow   -0.580  -78.650  463   +0.140   0     -0.130   21    +0.797   0
   flat    func    fast   +1.428  0        0     +0.022   0     +3.522   0     +0.269   0
   flat    shift   slow   +26.691 0        0     +0.140   0     +42.635  0     none     0
   flat    shift   fast   +28.613 0        0     +0.022   0     +47.020  0     none     0
   flat    capture slow   +21.886 0        0     +0.140   0     +42.635  0     none     0
   flat    capture fast   +26.588 0        0     +0.022   0     +47.020  0     none     0
   ======= ======= ====== ======= ======== ===== ======== ===== ======== ===== ======== =====

At 6.25 ns the partition fails by 0.421 ns at 61 endpoints, the top by
0.580 ns at 212, and the flat block by 0.580 ns at 463, with 21 recovery
failures that neither level shows alone. Every failure is at the slow
corner in func and mbist. Setup at the fast corner keeps at least
1.427 ns, and shift and capture at least 21.886 ns. No hold check fails
in any mode. At the top, shift and capture time no removal, because the
reset bypass then comes from the ports, whose hold is not checked.

Failing groups
==============

Each failing endpoint is grouped by its unit (the instance prefix) and its
register group (the register's name without bit indices), and the
register group is named after its stage in the pipeline. The RTL gives the
FIR five register stages (delay line, two multiplier and two adder
stages), numbered so in the tables. Skew is the capture clock less the
launch clock on the group's worst path, after pessimism removal. The
tables are those of the study's output, ``build/speed/tables.rst``, and
``runs/speed-1-groups.csv`` holds every group of mode func with its worst
path's cells.

Partition
---------

Seven groups fail in the partition alone, in FIR stages 2, 4 and 5,
skew filter stages 2 and 3 and the credit counter.

.. table:: Failing setup groups, channel, func, slow

   ============ ============ =================== ==== ====== ====== =========================== ===== ======
   Unit         Stage        Pipeline stage      Ends WNS    TNS    Worst path from             Logic Skew
   ============ ============ =================== ==== ====== ====== =========================== ===== ======
   u_fir        partial_low  FIR (2), multiplier 22   -0.421 -4.832 u_fir.history               29    -0.087
   u_fir        partial_high FIR (2), multiplier 13   -0.231 -1.264 u_fir.current_tap           26    -0.110
   u_fir        out_data     FIR (5), adder      3    -0.210 -0.419 u_fir.group_total           29    -0.102
   u_correction out_data     skew filter (3)     15   -0.186 -1.779 u_correction.skew_pair      34    -0.091
   u_correction skew_pair    skew filter (2)     2    -0.079 -0.122 u_correction.skew_low       29    -0.075
   u_fir        group_total  FIR (4), adder      5    -0.078 -0.191 u_fir.product               32    -0.105
   u_unpacker   credit_count unpacker credits    1    -0.005 -0.005 u_unpacker.descriptor_issue 21    -0.057
   ============ ============ =================== ==== ====== ====== =========================== ===== ======

The worst path of each partition group, with its cells from launch to
capture, is as follows::

   u_fir partial_low (FIR (2), multiplier): 22 endpoints, WNS -0.421, TNS -4.832 ns
     from u_fir.history[8][0]/Q (clock at 1.897)
     to   u_fir.partial_low[8][21]/D (clock at 1.652, pessimism removed 0.158)
     arrival 7.923, required 7.502, slack -0.421 ns, 29 logic cells of 31
     cells: inv_1 buf_1 inv_1 buf_2 nand2_1 nand2_1 nand2_1 nor2b_1 xnor2_1 nor2b_1 a21oi_1 nor2_1 o21ai_1 and2_1 a21o_1 a22oi_1 o21ai_1 a21o_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 nor2_1 a21oi_1 a21oi_1 a21oi_1 nand2b_1 xnor2_1
   u_fir partial_high (FIR (2), multiplier): 13 endpoints, WNS -0.231, TNS -1.264 ns
     from u_fir.current_tap[10][8]/Q (clock at 1.912)
     to   u_fir.partial_high[10][20]/D (clock at 1.644, pessimism removed 0.158)
     arrival 7.729, required 7.499, slack -0.231 ns, 26 logic cells of 26
     cells: xor2_1 or2_1 inv_1 inv_1 o21ai_1 o21ai_1 nand2_1 nand2b_1 nor2b_1 xnor2_1 nand2_1 nor2_1 nand2_1 nor2_1 nand2_1 nand2b_1 nor2_1 nand2_1 nor2_1 nand2_1 nor2_1 a21oi_1 nand2b_1 a21oi_1 a21oi_1 xor2_1
   u_fir out_data (FIR (5), adder): 3 endpoints, WNS -0.210, TNS -0.419 ns
     from u_fir.group_total[1][1]/Q (clock at 1.903)
     to   u_fir.out_data[31]/D (clock at 1.643, pessimism removed 0.158)
     arrival 7.701, required 7.491, slack -0.210 ns, 29 logic cells of 29
     cells: xor2_1 a21oi_1 nor2_1 a22oi_1 a21oi_1 a22oi_1 a21oi_1 a22oi_1 a21o_1 a21oi_1 o21ai_1 nand2_1 a21o_1 a21o_1 a21oi_1 a21oi_1 a21o_1 a22oi_1 nand2_1 nand2_1 a21o_1 o21ai_1 nand2_1 a21o_1 a21oi_1 a21oi_1 or2_1 nand2_1 a21oi_1
   u_correction out_data (skew filter (3)): 15 endpoints, WNS -0.186, TNS -1.779 ns
     from u_correction.skew_pair[1][3]/Q (clock at 1.914)
     to   u_correction.out_data[8]/D (clock at 1.665, pessimism removed 0.158)
     arrival 7.696, required 7.510, slack -0.186 ns, 34 logic cells of 34
     cells: or2_1 o21ai_1 a21oi_1 nor2b_1 o21ai_1 a22oi_1 o21ai_1 a21oi_1 o21ai_1 inv_1 o21ai_1 a22oi_1 o21ai_1 inv_1 nand2_1 o21ai_1 nand2_1 a21o_1 a21o_1 o21ai_1 nand2_1 a21oi_1 a21o_1 a21oi_1 nand2b_1 nand2_1 nand2_1 nand2_1 a21oi_1 a21oi_1 inv_1 inv_2 inv_2 o21ai_1
   u_correction skew_pair (skew filter (2)): 2 endpoints, WNS -0.079, TNS -0.122 ns
     from u_correction.skew_low[2][1]/Q (clock at 1.910)
     to   u_correction.skew_pair[1][24]/D (clock at 1.647, pessimism removed 0.188)
     arrival 7.604, required 7.525, slack -0.079 ns, 29 logic cells of 29
     cells: xnor2_1 nor2_1 a21oi_1 nand2_1 o21ai_1 a21o_1 a21o_1 a21oi_1 a21o_1 nor2b_1 nor2b_1 nor2_1 nand2_1 nand2_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a22oi_1 a21oi_1 a21oi_1 a21oi_1 a22oi_1 a21oi_1 a21o_1 a21oi_1 o21ai_1 nand2_1 xor2_1
   u_fir group_total (FIR (4), adder): 5 endpoints, WNS -0.078, TNS -0.191 ns
     from u_fir.product[10][2]/Q (clock at 1.895)
     to   u_fir.group_total[2][28]/D (clock at 1.632, pessimism removed 0.158)
     arrival 7.552, required 7.475, slack -0.078 ns, 32 logic cells of 32
     cells: nor2_1 a21oi_1 xnor2_1 nand2_1 a21o_1 nor2b_1 o21ai_1 o21ai_1 nand2_1 nand2_1 a21o_1 nand2b_1 nand2_1 a21oi_1 nor2b_1 a21o_1 nand2_1 a21oi_1 nand2_1 nand2_1 a21o_1 a21o_1 nand2b_1 a21oi_1 a21o_1 a21oi_1 a21o_1 a21oi_1 a21oi_1 nand2b_1 a21oi_1 xor2_1
   u_unpacker credit_count (unpacker credits): 1 endpoints, WNS -0.005, TNS -0.005 ns
     from u_unpacker.descriptor_issue[1]/Q (clock at 1.898)
     to   u_unpacker.credit_count[7]/D (clock at 1.653, pessimism removed 0.188)
     arrival 7.542, required 7.537, slack -0.005 ns, 21 logic cells of 24
     cells: buf_1 nor3_1 nand2_1 inv_1 buf_1 buf_1 a22oi_1 nand4_1 or3_1 nor2_1 nand2_1 nor2b_1 and4_1 nor3_1 and3_2 xnor2_1 nor2_1 nand2_1 nor2_1 nand2_1 nor2_1 nand2_1 nand2b_1 xnor2_1

Every failing partition path runs through 21 to 34 logic cells, so the
multiplier, adder and saturation logic of one stage, not wire, sets them.
The capture flops are clocked 0.06 to 0.11 ns before the launching ones.

Top
---

At the top, with the partitions as timing views, 212 endpoints fail in 20
groups. The arbitration of the merge leads: the worst path of each of the
111 failing endpoints of its output register, output FIFO writes,
prefetch queue and tag rows starts at ``u_merge.last_grant``. The next are
the register unit's read response from the partitions' ``cfg_ack``, and
the BIST and configuration buses and resets into partition 3
(``u_chan3``). A partition view's pin is clocked at the partition's clock
pin, so no skew is given where a path starts or ends at one.

The top's groups, mode func at the slow corner, are these.

.. table:: Failing setup groups, top, func, slow

   =========== ===================================== ========================== ==== ====== ======= =================================== ===== ======
   Unit        Stage                                 Pipeline stage             Ends WNS    TNS     Worst path from                     Logic Skew
   =========== ===================================== ========================== ==== ====== ======= =================================== ===== ======
   u_merge     m_axis_tdata                          output register            55   -0.580 -12.366 u_merge.last_grant                  20    -0.162
   u_regs      resp_data                             register read response     46   -0.561 -12.253 u_chan3/cfg_ack                     7     -
   u_chan3     pin bist_addr                         partition view input       4    -0.560 -1.543  u_mbist.bist_addr                   0     -
   urial_eq    clockgate/GATE                        clock gate enables         9    -0.443 -2.505  u_scheduler.credit                  6     -0.572
   u_chan3     pin bist_wen                          partition view input       1    -0.406 -0.406  u_mbist.bist_wen                    0     -
   u_scheduler g_channel.wake_count                  partition wake count       3    -0.406 -1.054  u_scheduler.g_channel.transit_valid 2     -0.014
   u_chan3     pin cfg_addr                          partition view input       4    -0.372 -1.006  u_regs.cfg_select                   1     -
   u_chan3     pin cfg_wdata                         partition view input       9    -0.333 -1.530  u_regs.cfg_select                   1     -
   u_merge     g_bank.u_buffer.g_macro.u_macro/A_DIN output FIFO write          6    -0.310 -0.886  u_merge.last_grant                  18    -0.646
   u_scheduler g_channel.channel_data                scheduler channel register 12   -0.297 -1.301  u_chan1/seg_ready                   9     -
   u_chan3     pin bist_ren                          partition view input       1    -0.294 -0.294  u_mbist.bist_ren                    0     -
   u_merge     tag_row                               output FIFO tag rows       21   -0.287 -2.647  u_merge.last_grant                  15    -0.282
   u_regs      cfg_wake                              register access wake       4    -0.170 -0.580  u_chan3/busy                        9     -
   u_merge     prefetch_data                         output FIFO prefetch       28   -0.159 -2.219  u_merge.last_grant                  19    -0.158
   u_scheduler g_channel.channel_fields              scheduler channel register 4    -0.141 -0.506  u_chan2/seg_ready                   9     -
   u_chan3     pin core_rst_n                        partition view input       1    -0.129 -0.129  u_core_reset_sync.second_stage      1     -
   port        s_axis_tready                         -                          1    -0.128 -0.128  u_scheduler.credit                  5     -
   u_merge     m_axis_tlast                          output register            1    -0.119 -0.119  u_merge.last_grant                  18    -0.157
   u_chan3     pin func_rst_n                        partition view input       1    -0.060 -0.060  u_func_reset_sync.second_stage      1     -
   u_merge     credit_near                           credit return (1)          1    -0.013 -0.013  m_axis_tready                       3     -0.275
   =========== ===================================== ========================== ==== ====== ======= =================================== ===== ======

Flat
----

Flat, 463 endpoints fail in 29 groups. The partition pins of the top's
table become the SRAM wrappers' BIST registers and the coefficient command
registers inside partition 3, and the partition's own groups fail in all
four copies with their slack of the partition alone. The table gives the
four copies as ``u_chan*`` and names the copies that fail.

.. table:: Failing setup groups, flat, func, slow

   ==================== ===================================== ============================ ==== ====== ======= =================================== ===== ====== ========
   Unit                 Stage                                 Pipeline stage               Ends WNS    TNS     Worst path from                     Logic Skew   Channels
   ==================== ===================================== ============================ ==== ====== ======= =================================== ===== ====== ========
   u_merge              m_axis_tdata                          output register              55   -0.580 -12.366 u_merge.last_grant                  20    -0.162
   u_chan*/u_unpacker   u_sram.bist_address                   SRAM wrapper BIST register   4    -0.561 -1.547  u_mbist.bist_addr                   1     -0.319 3
   u_chan*/u_fir        u_sram.bist_address                   SRAM wrapper BIST register   4    -0.561 -1.525  u_mbist.bist_addr                   1     -0.313 3
   u_regs               resp_data                             register read response       46   -0.560 -12.207 u_chan3/u_fir.cfg_ack               10    -0.233
   urial_eq             clockgate/GATE                        clock gate enables           9    -0.443 -2.505  u_scheduler.credit                  6     -0.572
   u_chan*/u_fir        partial_low                           FIR (2), multiplier          88   -0.421 -19.328 u_chan3/u_fir.history               29    -0.088 0123
   u_chan*/u_unpacker   u_sram.bist_write                     SRAM wrapper BIST register   1    -0.407 -0.407  u_mbist.bist_wen                    1     -0.266 3
   u_scheduler          g_channel.wake_count                  partition wake count         3    -0.406 -1.054  u_scheduler.g_channel.transit_valid 2     -0.014
   u_chan*/u_fir        u_sram.bist_write                     SRAM wrapper BIST register   1    -0.400 -0.400  u_mbist.bist_wen                    1     -0.252 3
   u_chan*/eq_channel   cfg_command_addr                      coefficient command register 4    -0.373 -1.011  u_regs.cfg_select                   1     -0.340 3
   u_chan*/u_correction u_sram.bist_write                     SRAM wrapper BIST register   1    -0.371 -0.371  u_mbist.bist_wen                    1     -0.240 3
   u_chan*/eq_channel   cfg_command_wdata                     coefficient command register 9    -0.334 -1.539  u_regs.cfg_select                   1     -0.358 3
   u_merge              g_bank.u_buffer.g_macro.u_macro/A_DIN output FIFO write            6    -0.310 -0.886  u_merge.last_grant                  18    -0.646
   u_chan*/u_unpacker   u_sram.bist_read                      SRAM wrapper BIST register   1    -0.295 -0.295  u_mbist.bist_ren                    1     -0.265 3
   u_scheduler          g_channel.channel_data                scheduler channel register   12   -0.293 -1.269  u_chan1/u_unpacker.reserved_words   13    -0.175
   u_merge              tag_row                               output FIFO tag rows         21   -0.287 -2.647  u_merge.last_grant                  15    -0.282
   u_chan*/u_fir        u_sram.bist_read                      SRAM wrapper BIST register   1    -0.271 -0.271  u_mbist.bist_ren                    1     -0.240 3
   u_chan*/u_fir        partial_high                          FIR (2), multiplier          52   -0.231 -5.055  u_chan3/u_fir.current_tap           26    -0.110 0123
   u_chan*/u_fir        out_data                              FIR (5), adder               12   -0.210 -1.674  u_chan3/u_fir.group_total           29    -0.103 0123
   u_chan*/u_correction u_sram.bist_address                   SRAM wrapper BIST register   3    -0.193 -0.350  u_mbist.bist_addr                   1     -0.307 3
   u_chan*/u_correction out_data                              skew filter (3)              60   -0.186 -7.118  u_chan3/u_correction.skew_pair      34    -0.092 0123
   u_regs               cfg_wake                              register access wake         4    -0.168 -0.573  u_chan3/busy                        9     -0.294
   u_merge              prefetch_data                         output FIFO prefetch         28   -0.159 -2.219  u_merge.last_grant                  19    -0.158
   port                 s_axis_tready                         -                            1    -0.146 -0.146  u_scheduler.credit                  5     -
   u_scheduler          g_channel.channel_fields              scheduler channel register   4    -0.138 -0.493  u_chan2/u_unpacker.reserved_words   13    -0.208
   u_merge              m_axis_tlast                          output register              1    -0.119 -0.119  u_merge.last_grant                  18    -0.157
   u_chan*/u_correction skew_pair                             skew filter (2)              8    -0.079 -0.487  u_chan3/u_correction.skew_low       29    -0.075 0123
   u_chan*/u_fir        group_total                           FIR (4), adder               20   -0.078 -0.764  u_chan3/u_fir.product               32    -0.106 0123
   u_chan*/u_unpacker   credit_count                          unpacker credits             4    -0.005 -0.021  u_chan0/u_unpacker.descriptor_issue 21    -0.056 0123
   ==================== ===================================== ============================ ==== ====== ======= =================================== ===== ====== ========

The worst paths of the first eight flat groups are as follows. The CSV
holds every group.

::

   u_merge m_axis_tdata (output register): 55 endpoints, WNS -0.580, TNS -12.366 ns
     from u_merge.last_grant[1]/Q (clock at 3.197)
     to   u_merge.m_axis_tdata[45]/D (clock at 2.835, pessimism removed 0.200)
     arrival 9.232, required 8.653, slack -0.580 ns, 20 logic cells of 23
     cells: inv_2 nand2_2 a22oi_1 inv_1 a22oi_1 inv_2 nor3_1 a22oi_1 o21ai_1 nor2_2 nand2_1 buf_4 inv_4 inv_2 inv_1 a22oi_1 buf_2 nand2_2 inv_1 o21ai_1 buf_2 a22oi_1 nand3_1
   u_chan*/u_unpacker u_sram.bist_address (SRAM wrapper BIST register): 4 endpoints, WNS -0.561, TNS -1.547 ns
     from u_mbist.bist_addr[7]/Q (clock at 3.070)
     to   u_chan3/u_unpacker.u_sram.bist_address[7]/D (clock at 2.695, pessimism removed 0.056)
     arrival 8.938, required 8.376, slack -0.561 ns, 1 logic cells of 10
     cells: buf_2 buf_2 buf_2 buf_1 buf_2 buf_2 buf_2 buf_1 nor2b_1 buf_2
   u_chan*/u_fir u_sram.bist_address (SRAM wrapper BIST register): 4 endpoints, WNS -0.561, TNS -1.525 ns
     from u_mbist.bist_addr[7]/Q (clock at 3.070)
     to   u_chan3/u_fir.u_sram.bist_address[7]/D (clock at 2.701, pessimism removed 0.056)
     arrival 8.941, required 8.380, slack -0.561 ns, 1 logic cells of 10
     cells: buf_2 buf_2 buf_2 buf_1 buf_2 buf_2 buf_2 buf_1 nor2b_1 buf_2
   u_regs resp_data (register read response): 46 endpoints, WNS -0.560, TNS -12.207 ns
     from u_chan3/u_fir.cfg_ack/Q (clock at 3.081)
     to   u_regs.resp_data[43]/D (clock at 2.792, pessimism removed 0.056)
     arrival 9.105, required 8.546, slack -0.560 ns, 10 logic cells of 21
     cells: inv_1 inv_2 or2_1 buf_1 buf_8 buf_16 buf_8 buf_8 a22oi_1 and2_1 nand2b_2 nand2b_2 buf_8 buf_8 inv_2 buf_8 buf_2 a22oi_1 buf_4 nand3_1 dlygate4sd3_1
   urial_eq clockgate/GATE (clock gate enables): 9 endpoints, WNS -0.443, TNS -2.505 ns
     from u_scheduler.credit[3][0]/Q (clock at 3.242)
     to   clockgate/GATE (clock at 2.450, pessimism removed 0.220)
     arrival 8.818, required 8.375, slack -0.443 ns, 6 logic cells of 9
     cells: buf_4 o21ai_1 nand2_1 a21oi_2 nand3b_1 nor2_1 buf_4 buf_2 and2_2
   u_chan*/u_fir partial_low (FIR (2), multiplier): 88 endpoints, WNS -0.421, TNS -19.328 ns
     from u_chan3/u_fir.history[8][0]/Q (clock at 3.097)
     to   u_chan3/u_fir.partial_low[8][21]/D (clock at 2.713, pessimism removed 0.296)
     arrival 9.123, required 8.702, slack -0.421 ns, 29 logic cells of 31
     cells: inv_1 buf_1 inv_1 buf_2 nand2_1 nand2_1 nand2_1 nor2b_1 xnor2_1 nor2b_1 a21oi_1 nor2_1 o21ai_1 and2_1 a21o_1 a22oi_1 o21ai_1 a21o_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 a21oi_1 nor2_1 a21oi_1 a21oi_1 a21oi_1 nand2b_1 xnor2_1
   u_chan*/u_unpacker u_sram.bist_write (SRAM wrapper BIST register): 1 endpoints, WNS -0.407, TNS -0.407 ns
     from u_mbist.bist_wen/Q (clock at 3.012)
     to   u_chan3/u_unpacker.u_sram.bist_write/D (clock at 2.690, pessimism removed 0.056)
     arrival 8.686, required 8.279, slack -0.407 ns, 1 logic cells of 9
     cells: buf_2 buf_2 buf_2 buf_1 buf_2 buf_1 buf_1 buf_1 and2_1
   u_scheduler g_channel.wake_count (partition wake count): 3 endpoints, WNS -0.406, TNS -1.054 ns
     from u_scheduler.g_channel[3].transit_valid/Q (clock at 3.205)
     to   u_scheduler.g_channel[3].wake_count[2]/D (clock at 2.863, pessimism removed 0.328)
     arrival 9.257, required 8.852, slack -0.406 ns, 2 logic cells of 9
     cells: buf_8 buf_2 buf_4 nor4_1 buf_1 buf_2 buf_2 buf_2 nor2_1

SRAMs
=====

Each SRAM's read path runs from its clock pin through A_DOUT to the flops
that capture it, and its input paths end at each pin family of the macro.
The lead is the SRAM clock's arrival ahead of each facing flop's, as the
layout flows' lead checks define it. The table gives setup at the slow
corner and hold at the fast corner, in mode func. Flat, every partition
copy and both output buffers give the same worst figures as their level.

.. table:: SRAM paths at 6.25 ns, setup slow and hold fast (ns)

   ======================= ============ =============== ============= ============= ============= ============= ===============
   SRAM                    Lead, slow   Read            A_ADDR        A_DIN         A_MEN, A_WEN, BIST inputs   Lead, fast
                                                                                    A_REN
   ======================= ============ =============== ============= ============= ============= ============= ===============
   u_correction (256x64)   0.537-0.584  +0.676 / +1.531 +4.220/+0.112 +4.551/+0.022 +3.245/+0.311 +4.199/+0.046 0.223-0.255
   u_fir (256x48)          0.606-0.637  +0.618 / +1.548 +2.789/+0.269 +4.033/+0.065 +2.603/+0.441 +2.617/+0.053 0.261-0.289
   u_unpacker (256x32)     0.587-0.646  +0.661 / +1.494 +2.836/+0.085 +3.976/+0.058 +2.523/+0.313 +3.705/+0.091 0.263-0.286
   u_merge g_bank[0]       0.574-0.689  +0.037 / +1.515 +0.896/+0.165 -0.182/+0.161 +0.306/+0.396 +2.372/+0.184 0.252-0.296
   u_merge g_bank[1]       0.494-0.611  +0.122 / +1.549 +0.071/+0.280 -0.310/+0.157 +0.128/+0.522 +2.251/+0.168 0.211-0.255
   ======================= ============ =============== ============= ============= ============= ============= ===============

The partition SRAMs' read paths keep 0.618 to 0.676 ns, and the output
buffers' only 0.037 and 0.122 ns. Both output buffers fail on A_DIN, by
0.182 and 0.310 ns, on the arbitration paths from ``u_merge.last_grant``.
A_BM, A_BIST_BM, A_BIST_EN and A_DLY are tied or held by case analysis and
have no timed path. Every lead lies in the 0.44 to 0.76 ns window of the
specification, as in run ``scripts-7``.

Ready signals and ports
=======================

``s_axis_tready`` is combinational from 18 registers of the scheduler. Its
worst path starts at ``u_scheduler.credit[3][1]``, clocked about 0.30 ns
after the mean arrival, and passes nine cells: five of logic (inverter,
two mux2, nor3, a21oi), three buffers and one hold delay cell. It fails by 0.128 ns at the top and by 0.146 ns flat,
so the pin settles 3.263 and 3.281 ns after the mean clock arrival,
against 6.25 - 2.9 - 0.215 = 3.135 ns.

``m_axis_tready`` reaches 124 endpoints: 79 flops of the merge (64 of
``m_axis_tdata``, four of ``credit_near``, the prefetch count, head and
tail, ``m_axis_tdest``, ``m_axis_tvalid`` and ``m_axis_tlast``) and 45
clock gate enables. Its worst path ends at ``u_merge.m_axis_tdata[27]``
after 11 cells (eight logic, three buffers), 1.776 ns after the port, and
fails by 0.089 ns at the top and 0.076 ns flat. Five endpoints fail at the
top (``m_axis_tdata`` bits 27, 22, 10 and 11 and ``credit_near[2]``) and
two flat (bits 27 and 22). The capturing register is clocked 0.286 ns before the mean
arrival that the input delay counts from, which takes that much of the
2.435 ns.

The other port groups pass. The table gives the worst slack of each group
in mode func.

.. table:: Port groups of the top, mode func (ns)

   ================= ===== ========= =========== ========== ===========
   Group             Ends  Top setup Top hold    Flat setup Flat hold
   ================= ===== ========= =========== ========== ===========
   s_axis_* inputs   99    +0.905    +0.056      +0.919     +0.036
   s_axis_tready     1     -0.128    +0.128      -0.146     +0.112
   m_axis_* outputs  68    +1.209    +0.124      +1.192     +0.091
   m_axis_tready     124   -0.089    +0.083      -0.076     +0.063
   apb_p* inputs     203   +6.092    +0.109      +6.092     +0.109
   apb_p* outputs    34    +9.995    +0.133      +9.995     +0.133
   mbist_done, _fail 2     +1.641    +0.275      +1.624     +0.260
   resets, mbist_en  8     +4.210    not timed   +4.210     not timed
   scan_in           20    +0.428    +0.084      +0.441     +0.064
   ================= ===== ========= =========== ========== ===========

In capture, ``scan_en`` keeps +24.053 ns of setup at the top and +21.886
ns flat, and +0.326 ns of hold at the fast corner. The partition's own
port groups pass with at least +0.102 ns (its resets, by recovery) at the
slow corner and +0.094 ns of hold (BIST inputs) at the fast one.

Root clock gate enables
=======================

The enable register of each partition's root gate ``u_clock_gate.u_gate``
is ``clock_enable``, found from the gate's GATE pin. Flat, the paths into
it from the top pass through the partition's ``wake`` (from the top's
``partition_wake`` register), ``bist_mode`` and ``cfg_req`` pins.

.. table:: Paths into the root gate enable registers, flat, mode func (ns)

   ========= ============ ================ =============== ==============
   Partition Worst setup  Through wake     Through         Through
             (slow)       (setup / hold)   bist_mode       cfg_req
   ========= ============ ================ =============== ==============
   u_chan0   +0.396       +4.169 / +0.395  +0.396 / +1.589 +1.819 / +1.139
   u_chan1   +1.019       +3.419 / +0.644  +1.019 / +1.373 +2.346 / +0.956
   u_chan2   +1.513       +2.564 / +0.879  +1.605 / +1.140 +1.513 / +1.266
   u_chan3   +0.148       +1.681 / +1.163  +0.362 / +1.504 +0.148 / +1.667
   ========= ============ ================ =============== ==============

Every path into the enable registers passes, the least by 0.148 ns into
partition 3 through ``cfg_req``. The top's ``partition_wake`` register,
which gathers the scheduler's and the register unit's wake requests,
keeps +1.038 ns of setup and +0.232 ns of hold. In the partition alone
the enable register keeps +0.592 ns and +0.199 ns against its boundary
budgets.

Asynchronous clears
===================

Recovery and removal are grouped by the register or port that drives the
clear. Flat, at the slow corner in func, they are as follows.

.. table:: Recovery and removal by clear source, flat, mode func (ns)

   ================================== ====== ================ =============
   Source                             Clears Recovery, slow   Removal, fast
   ================================== ====== ================ =============
   ``u_func_reset_sync.second_stage`` 2,310  -0.061 (5 fail)  +0.338
   ``u_core_reset_sync.second_stage`` 369    -0.130 (16 fail) +0.283
   ``u_apb_reset_sync.second_stage``  187    +17.397          +0.320
   ``u_mbist.func_hold``              2      none             +0.269
   ``core_rst_n``, ``apb_rst_n``      4      +4.210           not timed
   ================================== ====== ================ =============

The 21 recovery failures are all in partition 3: the core reset into 16
BIST registers of the correction and FIR SRAM wrappers (-0.130 ns) and
the functional reset into five spare flops (-0.061 ns). In the partition
alone, the same clears keep +0.102 ns against the 40% boundary budget, and
at the top the view's ``core_rst_n`` and ``func_rst_n`` pins of
``u_chan3`` fail setup by 0.129 and 0.060 ns. The worst path passes the
test-mode bypass mux and 28 buffers of the reset tree.

The stream handshake registers, whose clear the BIST entry drives through
the functional reset, pass. The 18 registers behind ``s_axis_tready``
keep +2.456 ns of recovery and +0.457 ns of removal (fast), and
``u_merge.m_axis_tvalid`` keeps +2.769 ns and +0.946 ns, at the top and
flat alike.

Hold
====

No hold check fails at 6.25 ns in any mode, level or corner. The worst
hold at the fast corner is +0.022 ns in the partition (``cfg_command_wdata``
into the correction SRAM's A_DIN), +0.056 ns at the top (``s_axis_tdata``
into ``u_scheduler.input_data``) and +0.022 ns flat, the same partition
path. Hold does not depend on the period, so these equal the figures at
7.142 ns of the same loading.

Bad inputs
==========

The script was seen to fail three times. With ``eq_channel_fast.spef``
missing from a copy of the build folder it stopped before any session
(``build/badinput/eq_channel/final/eq_channel_fast.spef is missing``,
``FAIL speed study: inputs missing``). With the top's records of func at
the slow corner cut in half, ``SPEED_REUSE=1`` stopped on the cut line
(``records.tsv:11154: unparsed line``). With a worst-path report cut to
500 bytes it stopped on the report (``max_0001.json: unparsed report``).
Each run exited with status 2 from make.

Not checked
===========

The typical corner, the merged mode and path-based analysis were not run,
and the sign-off command was not run at 6.25 ns. The partition's views
were not written again for 6.25 ns: the top read the 2.0 views, whose arcs
do not depend on the period. Crosstalk is not part of this timing. The
flat sessions read one partition SPEF for all four copies, as the layout
flow does. The study script ran only in the router, since OpenROAD's
``openroad`` stops on a netlist without a technology LEF.

Reading of the paths
====================

The failing paths fall into three kinds.

Logic depth inside the partition. FIR stage 2 (the split 16 x 12 product,
-0.421 ns) is the deepest, with 26 to 29 logic cells. Its delay-line
registers keep 3.9 ns at their inputs, but each feeds only its own tap, so
logic could move ahead of the line only as a recoded sample that travels
along it. FIR stage 3 keeps only +0.150 ns, so the partial products cannot
pass forward either. FIR stage 5 (-0.210 ns) feeds ``u_round.round_data``,
which keeps +1.002 ns, so part of the last addition could move into the
rounding stage, and stage 4 (-0.078 ns) could then give part of its sum to
stage 5. The correction's last stage (-0.186 ns) feeds the FIR's first
delay-line register, which keeps 5.05 ns, so part of its sum and
saturation could move across the boundary of the two units. Skew filter
stage 2 (-0.079 ns) follows a stage that keeps +0.19 ns, which could take
part of its logic.

The merge's arbitration at the top. All 111 failing endpoints of the
output register, FIFO writes, prefetch queue and tag rows have their worst
path from ``u_merge.last_grant``, through 15 to 20 logic cells of
round-robin grant and beat select. ``last_grant`` and ``beat_valid`` keep
about 3 ns at their inputs, so a grant registered one cycle ahead would
take the arbitration off those paths. Whether that keeps the latency of 35
cycles was not examined.

Distance and clock skew at the top. The BIST broadcast, the coefficient
command bus and the resets into partition 3 carry one logic cell or none
and fail by up to 0.561 ns, so a register stage on the way, not retiming,
would mend them. The read response from the partitions' ``cfg_ack``
(-0.560 ns) and the channel registers from ``seg_ready`` (-0.293 ns) are
boundary paths of 10 and 13 logic cells, and the scheduler's wake count
from its transit register (-0.406 ns) passes two logic cells and seven
buffers. On the merge's failing paths the capture register is clocked 0.16
to 0.28 ns before the launching one, so the top's tree takes that much
from them. The output buffers' clock leads by design, and the clock gates'
enables are checked at the gates' own clock pins, 0.57 ns ahead of the
launching register.
