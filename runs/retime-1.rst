.. ============================================================================
.. retime-1.rst
.. Retiming trial of the top at 6.25 ns
.. ============================================================================

=====================================================
Run retime-1: retiming trial of the top at 6.25 ns
=====================================================

1 Result
========

Four changes to the top's RTL were tried in a build copy, one after the
other, on the paths that run speed-1 found failing at the top and run
area-1 found nearest to failing after repair. Each change keeps the block
cycle-exact with release 2.0. All 12 bench runs of the port comparison pass
after each step, and the testbench passes through sign-off with the
figures of release 2.0 (640 MS/s, latency 35 cycles). None of the changes
is committed. The whole trial is kept as ``build/retime-1-trial.diff`` and
each step as ``build/trialN/trial.diff``.

With all four changes the top's global route gives +0.079 ns on the
placement seed of run area-1 (area-1 +0.096 ns), and +0.471 and +0.344 ns
on two more seeds, where the unchanged RTL gives -0.086 and +0.231 ns. On
seed 1 the worst path after the trial is no longer one of the four groups
but the command bus into partition 3 (``u_regs.cfg_select`` to
``u_chan3/cfg_wdata[13]``), a path of distance that retiming does not
touch. Across the three seeds the worst of the four groups rises from
-0.086 to +0.167 ns. The top gains 7 flops and 1,333 um2 of synthesized
area (0.29%). ``m_axis_tready`` reaches 21 endpoints instead of 124.

.. table:: Items of the trial

   ==== ============================ ============ ========== ========== ======== ==============
   Item Change                       Cycle-exact  Before     After      Flops    Synthesis
                                                  (ns)       (ns)                area (um2)
   ==== ============================ ============ ========== ========== ======== ==============
   1    registered merge grant       yes          +0.537     +0.774     +7       +602
   2    ``m_axis_tready`` load       yes          +0.314     +0.412     0        +102
   3    ``s_axis_tready`` from a     yes          +0.498     +2.067     0        +112
        flop
   4    read response select         yes          +0.314     +0.808     0        +517
   ==== ============================ ============ ========== ========== ======== ==============

The slack columns give the group each item aims at, at the global route
of seed 1, before and after the item (last_grant and grant to
``m_axis_tdata``, all paths from ``m_axis_tready``, the ``s_axis_tready``
port, and ``cfg_ack`` to ``u_regs.resp_data``). Section 5 gives every group
at each step.

2 Trial changes
===============

2.1 Registered merge grant
--------------------------

In release 2.0 the round-robin choice is combinational from ``beat_valid``
and ``last_grant``, and its grant index selects the beat for the output
register, the FIFO write data (A_DIN), the skid register, the tag rows and
the bypass. The trial holds the one-hot grant, the found flag and the index
in 7 flops (``grant_onehot``, ``grant_found``, ``grant_index``). Their input
is the same round-robin choice taken over the next state of ``beat_valid``
(a completed beat sets a bit, a grant clears it) and of ``last_grant``
(the granted index, else its value). ``last_grant`` now loads its next
value on every cycle, which is the value it held before.

After reset ``beat_valid`` is 0, so the choice is empty and the new flops
reset to 0. On every later cycle they hold the choice that release 2.0
computes in that cycle from the same flops, so every signal behind the
grant is unchanged. The arbitration moves back behind the flops that feed
it, inside the merge's own stage, and no stage is added to the beat's way.

::

   +    wire [3:0] beat_valid_next = beat_done | (beat_valid & ~grant_onehot);
   +    wire [1:0] last_grant_next = grant_found ? grant_index : last_grant;
   ...
   -            if (~grant_found & beat_valid[last_grant + k[1:0]]) begin
   +            if (~next_found & beat_valid_next[last_grant_next + k[1:0]]) begin
   ...
   +            last_grant   <= last_grant_next;
   +            grant_onehot <= next_onehot;
   +            grant_found  <= next_found;
   +            grant_index  <= next_index;

2.2 Load of ``m_axis_tready``
-----------------------------

In release 2.0 the handshake (``pop``, ``output_free``) decides between the
prefetch head and the pushed beat for the output register, and whether a
push enters the prefetch queue, so ``m_axis_tready`` reaches every data,
tag and enable input of the output register and of the four prefetch
entries. The trial works out from flops the beat that would load the
output register (the prefetch head if the queue holds one, else the pushed
beat) and both outcomes for the queue's head, tail and count. The port
then only picks, through ``~m_axis_tvalid | m_axis_tready``, between
loading the output register or holding it and between the two queue
outcomes. The prefetch entry at the tail is written on every push. A push
that goes straight to the output register finds the queue empty, and the
next queued push writes the same entry before it is read, so the extra
write is never seen.

Synthesis split the 67 flops of the output register (``m_axis_tdata``,
``m_axis_tlast``, ``m_axis_tdest``) over nine clock gates of 7 or 8 flops,
all on one enable net. No flop is added or removed.

2.3 ``s_axis_tready`` from a flop
---------------------------------

In release 2.0 ``s_axis_tready`` is ``active & (~input_valid | dispatch)``,
combinational from ``active``, ``input_valid``, ``input_dest``,
``input_enable``, ``open``, ``dropping`` and ``credit``. The trial drives the
port from a new flop, ``input_ready``, whose input is that term over the
next state of those flops. A beat accepted in the cycle is held in the next
one, so its term comes from its own channel (``s_axis_tdest``, with
``ch_enable`` of that channel), and otherwise from the held beat if it
stays. ``active`` is 0 only from reset to the first clock edge, which the
reset value 0 of ``input_ready`` covers, so ``active`` was removed and the
flop count is unchanged. The port stays a single-cycle handshake, with no
stage added.

2.4 Register read response
--------------------------

In release 2.0 ``u_regs.resp_data`` loads the register read data on
``take`` and else the partition's word when ``core_state`` is CORE_CFG and
the selected channel's ``cfg_ack`` is high, so ``cfg_ack`` passes the state
decode and the priority select. ``cfg_req`` holds the channel bit exactly
while the access waits in CORE_CFG (set on entry, cleared on answer and on
abort, 0 at reset), and ``take`` comes only in CORE_IDLE. The trial
therefore loads ``resp_data`` on ``take | |(cfg_req & cfg_ack)`` and selects
the partition's word with ``|cfg_req``. The word is selected by
``hold_coef_channel``, a flop held for the whole access, as in release 2.0.
``cfg_ack`` is left with the capture enable alone. No flop is added. The
register is not clock-gated, since synthesis keeps its enable as a hold
multiplexer.

3 Cycle-exactness
=================

Each cumulative step was compared with release 2.0 at every port by the
project's port comparison (base 1822ed1 with ID 0x4551_0300) and run
through sign-off's lock, design and bench checks with the step's RTL in
``rtl/``. The lock check ran and passed in this worktree.

.. table:: Port comparison and testbench of each step

   ========= ================= ================== ============================
   Step      Port comparison   Bench, sign-off    Bench figures
   ========= ================= ================== ============================
   item 1    PASS, 12 of 12    PASS, 16 of 16     640 MS/s, output 626 MS/s,
                                                  latency 35, access 160 and
                                                  220 ns, whole 476.8 MS/s
   items 1-2 PASS, 12 of 12    PASS, 16 of 16     the same
   items 1-3 PASS, 12 of 12    PASS, 16 of 16     the same
   items 1-4 PASS, 12 of 12    PASS, 16 of 16     the same
   unchanged not run           PASS, 16 of 16     the same
   ========= ================= ================== ============================

Every comparison covered 252,955 core clock and 79,050 APB clock edges with
no difference, in about 30 s. The comparison was also run on four wrong
copies of the full trial, one for each item, and failed on each.

.. table:: Wrong copies of the trial

   ========================================================= ============ ===================================
   Copy                                                      Result       First difference
   ========================================================= ============ ===================================
   grant flops take the present state, one cycle late        FAIL, 11     workload, ``m_axis_tvalid`` at
                                                             of 12        core_clk edge 4,789
   prefetch tail steps on every push                         FAIL, 4      backpressure, ``m_axis_tdata`` and
                                                             of 12        ``m_axis_tdest`` at edge 5,585
   ``input_ready`` takes the present term, one cycle late    FAIL, 10     workload, ``s_axis_tready`` at
                                                             of 12        core_clk edge 5,775
   ``resp_data`` always loads the partition's word           FAIL, 12     workload, ``apb_prdata`` at
                                                             of 12        core_clk edge 15,030
   ========================================================= ============ ===================================

4 Runs
======

The unchanged RTL and each cumulative step were synthesized alone and laid
out through global routing and routing on a copy of the 2-row partition
database of run area-1 (``build/chan_r2/final/eq_channel.odb``), whose
floorplan gives the top die of 3,360.48 x 1,682.10 um as in area-1's top
trial. Each command was pinned to six cores, for example:

::

   make synth-urial_eq THREADS=6 SYNTH_DIR=build/synth_t4
   make route-urial_eq THREADS=6 URIAL_ROUTE_THREADS=6 URIAL_BUILD=build/top_t4 \
       URIAL_NETLIST=build/synth_t4/urial_eq/urial_eq.v \
       URIAL_CHANNEL_DB=build/chan_r2/final/eq_channel.odb
   make compare-ports COMPARE_TREE_RTL=build/trial4/rtl COMPARE_OUT=build/compare_trial4
   signoff run signoff/urial_eq.toml --only lock,design,bench --out build/so_trial4

The steps are ``t1`` to ``t4`` and the unchanged RTL ``base``. The same
layouts were made with ``URIAL_PLACE_SEED=2`` and ``3`` (build folders
``build/top_*_s2`` and ``_s3``), because the repair of each layout moves the
worst paths by up to 0.3 ns from one placement to the next. No committed
setting was changed. Synthesis took about 4 s and each layout about 45 s.

The synthesis of the unchanged RTL gave a netlist equal byte for byte to
that of run area-1, and its layout gave area-1's top trial figures
exactly (+0.201 ns at the tree, -0.224 ns with 7 failing endpoints before
the global route's repair, +0.096 ns after it). The figures of ``base``
seed 1 below are therefore those of area-1.

Design figures are the stage reports of the flow. Group figures come from
a query script in the build folder that loads each database as the routing
stage does, times the slow corner with propagated clocks (placement
estimate at the tree, a fresh global route at the global route stage,
which reproduces the stage's own WNS) and lists the worst path of every
endpoint of a group. The synthesized netlists were also timed in the same
way without wires and with ideal clocks, which shows the logic alone.
Endpoints of ``m_axis_tready`` were counted on the synthesized netlists as
every timing check reached from the port.

5 Before and after
==================

5.1 Synthesis
-------------

The synthesized netlists, timed without wires and with ideal clocks, give
the following worst slack by group. A number in parentheses counts the
cells of that path after the launching flop, port or partition pin.

.. table:: Group slack of the synthesized netlists (ns)

   ======================================== ============ ======== ======== ======== ========
   Group                                    area-1       item 1   items    items    items
                                            (unchanged)           1-2      1-3      1-4
   ======================================== ============ ======== ======== ======== ========
   grant to ``m_axis_tdata``                +2.280 (18)  +3.138   +3.351   +3.354   +3.246
                                                         (11)                       (11)
   ``m_axis_tdata``, all paths              +0.781       +0.973   +3.032   +2.908   +3.098
   grant to FIFO A_DIN                      +3.523 (17)  +4.506   +4.634   +4.638   +4.521 (9)
   tag rows                                 +1.710       +2.689   +2.796   +2.819   +2.710
   prefetch queue                           +0.943       +0.924   +0.996   +1.331   +1.300
   ``s_axis_tready`` (port)                 +1.649 (10)  +1.625   +1.662   +2.836   +2.821 (0)
   ``input_ready`` (new flop)               -            -        -        +1.909   +2.035
   ``m_axis_tready``, all paths             +0.781       +0.924   +0.996   +1.331   +1.300
   ``cfg_ack`` to ``resp_data``             +2.920 (9)   +2.919   +2.825   +2.840   +3.058 (8)
   ======================================== ============ ======== ======== ======== ========

Synthesis reads the top as missing the clock by 0.06 ns with the unchanged
RTL, on ``u_scheduler.input_dest`` to ``s_axis_tready``, by its own
estimate of the layout. With all four items it reads a margin of 0.03 ns,
the latest path then inside the register unit's drop counter.

5.2 Clock tree and global route, seed 1
---------------------------------------

The placement seed of run area-1 gives these figures. TNS and the failing
endpoint count are those of the stage reports at the slow corner, setup
and hold together, and are 0 at the tree and after the global route's
repair in every case.

.. table:: Top at the tree (6_cts) and global route (7_grt), seed 1 (ns)

   ====================================== ========== ========== ========== ========== ==========
   Figure                                 area-1     item 1     items 1-2  items 1-3  items 1-4
   ====================================== ========== ========== ========== ========== ==========
   WNS, tree                              +0.201     +0.136     +0.423     +0.255     +0.171
   WNS before repair, global route        -0.224     -0.117     -0.123     -0.364     +0.060
   failing before repair, global route    7          3          3          1          2
   WNS, global route                      +0.096     +0.192     +0.277     +0.240     +0.079
   hold, fast, global route               +0.039     +0.071     +0.027     +0.029     +0.017
   grant to ``m_axis_tdata``, global      +0.537     +0.774     +0.395     +0.258     +0.597
   ``m_axis_tdata``, all paths, global    +0.244     +0.368     +0.395     +0.258     +0.597
   FIFO A_DIN, global                     +0.568     +1.292     +1.009     +1.274     +0.924
   tag rows, global                       +0.966     +0.870     +0.789     +0.830     +0.905
   prefetch queue, global                 +0.266     +0.314     +0.412     +0.538     +0.167
   ``s_axis_tready`` port, global         +0.400     +0.308     +0.498     +2.067     +1.177
   ``input_ready``, global                -          -          -          +0.746     +0.814
   ``m_axis_tready``, all paths, global   +0.244     +0.314     +0.412     +0.538     +0.167
   ``cfg_ack`` to ``resp_data``, global   +0.096     +0.479     +0.277     +0.314     +0.808
   ``cfg_ack`` to ``resp_data``, tree     +0.389     +0.143     +0.547     +0.417     +1.381
   ====================================== ========== ========== ========== ========== ==========

With all four items the worst path at the tree and at the global route is
``u_regs.cfg_select`` to ``u_chan3/cfg_wdata[13]`` (+0.171 and +0.079 ns),
which runs through 30 cells to partition 3, all but one of them buffers
and inverters, and which speed-1 found failing by 0.333 ns in the 2.0
layout. The unchanged RTL's worst at the global route
was ``u_chan3/cfg_ack`` to ``u_regs.resp_data[57]``. The remaining
``m_axis_tready`` path of seed 1 ends at ``prefetch_count[1]`` through 10
cells, one of them a hold delay cell, because synthesis folded the two
count outcomes into the counter rather than selecting them last.

5.3 Three seeds
---------------

The table gives seed 1 and the range over seeds 1 to 3 at the global route.

.. table:: Global route over three placement seeds (ns)

   ====================================== ======================== ========================
   Figure                                 Unchanged RTL            Items 1-4
   ====================================== ======================== ========================
   WNS                                    +0.096 (-0.086, +0.231)  +0.079 (+0.079, +0.471)
   failing endpoints after repair         0, 1, 0                  0, 0, 0
   grant to ``m_axis_tdata``              +0.537 (-0.086, +0.537)  +0.597 (+0.531, +0.758)
   FIFO A_DIN                             +0.568 (+0.496, +0.791)  +0.924 (+0.924, +1.649)
   tag rows                               +0.966 (+0.749, +0.966)  +0.905 (+0.799, +1.532)
   ``s_axis_tready`` port                 +0.400 (+0.364, +0.410)  +1.177 (+1.177, +2.359)
   ``input_ready``                        -                        +0.814 (+0.681, +0.863)
   ``m_axis_tready``, all paths           +0.244 (+0.183, +0.244)  +0.167 (+0.167, +0.603)
   ``cfg_ack`` to ``resp_data``           +0.096 (+0.096, +0.525)  +0.808 (+0.807, +0.926)
   ====================================== ======================== ========================

Seed 2 of the unchanged RTL fails at one endpoint after the global route's
repair, ``u_merge.last_grant[1]`` to ``m_axis_tdata[19]`` (-0.086 ns), so
the margin of +0.096 ns in run area-1 is a property of that placement.
With all four items the worst paths of seeds 2 and 3 are
``u_chan3/cfg_rdata[60]`` into ``resp_data`` (+0.471 ns) and
``u_regs.cfg_select`` to ``u_chan3/cfg_addr[5]`` (+0.344 ns). The
``s_axis_tready`` port keeps +1.177 to +2.359 ns, and the paths from
``s_axis_tvalid`` and ``s_axis_tdest`` into ``input_ready`` keep +1.133 to
+1.237 ns.

5.4 Endpoints, flops and area
-----------------------------

``m_axis_tready`` was traced to its endpoints on each synthesized netlist.

.. table:: Endpoints of ``m_axis_tready`` after synthesis

   ======================== ============================================== ==================
   RTL                      Flops                                          Clock gate
                                                                           enables
   ======================== ============================================== ==================
   unchanged, item 1        79: ``m_axis_tdata`` 64, ``credit_near`` 4,    45
                            prefetch count 3, head 2, tail 2,
                            ``m_axis_tdest`` 2, ``m_axis_tlast``,
                            ``m_axis_tvalid``
   items 1-2, 1-3, 1-4      12: ``credit_near`` 4, prefetch count 3, head  9, on one enable
                            2, tail 2, ``m_axis_tvalid``                   net
   ======================== ============================================== ==================

The top's flop and area figures are listed below. Synthesized area
includes the two output buffer SRAMs (186,361 um2) and leaves out the
partitions. The layout figures count the band's standard cells, fill left
out, and the range is that of the three seeds.

.. table:: Flops and area of the top

   ======================================= ========== ========== ========== ========== ==========
   Figure                                  area-1     item 1     items 1-2  items 1-3  items 1-4
   ======================================= ========== ========== ========== ========== ==========
   flops, synthesis                        4,174      4,181      4,181      4,181      4,181
   flops, layout, spare flops included     4,190      4,197      4,197      4,197      4,197
   clock gates                             402        400        400        402        402
   area, synthesis (um2)                   461,247    461,849    461,951    462,063    462,580
   cell area, tree, seed 1 (um2)           404,950    409,296    407,649    403,704    402,735
   least cell area, tree, 3 seeds (um2)    404,950    405,092    402,396    403,633    402,735
   most cell area, tree, 3 seeds (um2)     410,205    411,981    407,649    408,255    410,025
   ======================================= ========== ========== ========== ========== ==========

The trial adds 7 flops (the registered grant) and 1,333 um2 of synthesized
area. At the tree the cell area moves by up to 7,290 um2 between seeds of
the same netlist, more than any change of the trial, so the trial's layout
area is not told apart from that of the unchanged RTL.

6 Not run
=========

No layout of the trial went past routing, and none went through the top's
ECO rounds, extraction or sign-off timing, so every slack here is the
flow's own. Groups were timed for setup at the slow corner only. The four items were measured cumulatively,
not each alone, so item 2's figures include item 1 and so on. The port
comparison was not run on the unchanged RTL in this run (run compare-1
did), and the equivalence checker was not run on the trial's netlists.
The partition was not changed or laid out, and its failing FIR and
correction paths of speed-1 are outside this trial. A single clock gate
written into the RTL for the output register, in place of the nine that
synthesis infers, was not tried. The trial's RTL is not committed, and
``rtl/`` of this branch is that of release 3.0's tree.
