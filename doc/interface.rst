.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour seen at the boundary
.. ============================================================================

============================
Urial-EQ interface datasheet
============================

1 Design
========

Urial-EQ corrects stored waveform records of a four-channel oscilloscope
acquisition ASIC. Segments arrive on a 64-bit AXI4-Stream (``s_axis``),
eight signed 8-bit samples a beat, and are steered by TDEST to one of four
channel partitions (``u_chan0`` to ``u_chan3``). Each partition removes
interleave mismatch (offset, gain and a four-tap skew filter chosen by
sub-ADC phase and range) and applies a channel-response FIR. Corrected
signed 16-bit samples leave on a 64-bit AXI4-Stream (``m_axis``), four
samples of one channel a beat. Registers and coefficient memories are
reached over APB4.

Everything a verification engineer needs stands in this document. The plan,
floorplan and budgets are in the Urial-EQ specification. The datasheet
describes release 3.2, the second metal revision of release 3.0, the
160 MHz grade of release 2.0. A 3.0 part behaves at its ports cycle for
cycle as a 2.0 part, and differs only in the ID value and the scan chains.
A 3.2 part behaves as a 3.0 part except in the ID value and in register
accesses that meet the entry to BIST or the exit from it (Section 9).
Earlier releases also differ in the output range (Section 13).

2 Clocks and resets
===================

The block has two asynchronous clocks. Every other input is synchronous to one
of them, except ``mbist_en``, which is synchronized inside the block.

.. table:: Clocks

   =========== ============= ============== ===============================================
   Port        Period (func) Period (scan)  Logic clocked
   =========== ============= ============== ===============================================
   core_clk    6.25 ns       50 ns          scheduler, merge, BIST, partitions, core side of
                                            the registers
   apb_clk     20 ns         50 ns          APB side of the registers
   =========== ============= ============== ===============================================

In function mode ``core_clk`` runs at 6.25 to 7.142 ns and ``apb_clk`` at
20 ns. The figures in cycles hold at these periods.

Outside reset a clock may stop while low. Streaming goes on without
``apb_clk``. ``core_clk`` may stop once the block is idle and no register
access is in progress. The block resumes when the clock restarts.

``core_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, so in function mode a reset may be released at any phase of its
clock. Logic leaves reset on the second rising edge of its clock after the
port rises and acts from the third. An APB transfer whose setup phase is
sampled earlier waits until then. A release that reaches the first stage
inside its recovery or removal window can be taken at that edge or at the
next one, and logic then leaves reset one edge earlier or later. The second
stage still holds its reset value at that edge, so the domain leaves reset
cleanly either way.

With ``test_mode`` high both synchronizers are bypassed and the ports drive
the resets directly, so a release reaches the flops at times spread over the
delay of the reset tree. In test mode a reset is therefore released only
with both clocks stopped (Section 11.1).

2.1 Core reset alone
--------------------

``core_rst_n`` is held low for at least 3 cycles of ``apb_clk``. While the
core domain is in reset:

* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the time given below
  on, and no input beat is taken.
* Beats held in the block, open packets, credits and sticky error bits are
  cleared. Channel enables, range codes and drop counters return to 0.
* Every APB access to a core register (Section 7) completes with PSLVERR and
  changes nothing. APB-side registers are unaffected.
* An access that was already handed to the core when the reset arrived either
  completes before the reset or is never carried out. It is never carried out
  after the reset ends.
* The contents of all 14 memories are undefined afterwards. A core reset can
  arrive during an access, inside the memory's input hold window. Coefficients
  must be written again before a channel is enabled.
* A BIST run ends. If ``mbist_en`` is still high when the core leaves reset,
  a new run starts.

Because the reset is asserted asynchronously, the stream handshakes fall at a
time set by the reset's path from the port, not at a clock edge. Their bound
is 10 ns from the fall of ``core_rst_n`` at the slow corner, and so at every
corner. From then until the core domain leaves reset, ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdest`` are low. Within the
bound they can keep their values from before the reset, at up to two rising
edges of ``core_clk`` at 6.25 ns, and a transfer that they show there belongs
to the traffic that the reset discards. The times measured on the signed-off
layout of release 3.0 in run ``scripts-8``, by timing and by simulation with
its delays, are listed below.

.. table:: Reset assertion at the stream ports, slow corner

   ================ ========= ============ ===============
   Port             Low       Timed        Simulated
                    within    (worst)      (latest)
   ================ ========= ============ ===============
   s_axis_tready    10 ns     5.2 ns       5.0 ns
   m_axis_tvalid    10 ns     7.2 ns       6.9 ns
   m_axis_tlast     10 ns     7.2 ns       6.8 ns
   m_axis_tdest     10 ns     7.3 ns       6.8 ns
   ================ ========= ============ ===============

The first input beat can be accepted in the cycle after ``s_axis_tready``
rises, which is at most 8 core cycles after the synchronized reset ends. The
APB side learns that the core has left reset through a two-flop synchronizer,
so an access to a core register that begins within 4 APB cycles after
``core_rst_n`` rises can still complete with PSLVERR and change nothing.

2.2 APB reset alone
-------------------

While the APB domain is in reset, ``apb_pready`` is low and APB-side registers
(the coefficient address and data registers) return to 0. Streaming continues
undisturbed. Core registers keep their values. An APB access in progress when
the reset arrives is abandoned. If the core had already taken it, the core
still completes it exactly once. The first access after the APB reset ends
waits until the core has finished any abandoned access, then proceeds
normally. An abandoned read leaves COEF_RLO and COEF_RHI at 0.

3 Top-level ports
=================

Ports are listed by interface. Directions are seen from Urial-EQ.

.. table:: Input stream (core_clk)

   ===================== ===== ===== ==================================================
   Port                  Dir   Width Function
   ===================== ===== ===== ==================================================
   s_axis_tvalid         in    1     beat valid
   s_axis_tready         out   1     beat accepted when high with tvalid
   s_axis_tdata          in    64    eight signed samples, sample 0 in bits 7:0
   s_axis_tlast          in    1     last beat of the segment
   s_axis_tdest          in    2     channel, read on every beat
   s_axis_tuser          in    14    segment fields, read on a channel's first beat
   ===================== ===== ===== ==================================================

.. table:: Output stream (core_clk)

   ===================== ===== ===== ==================================================
   Port                  Dir   Width Function
   ===================== ===== ===== ==================================================
   m_axis_tvalid         out   1     beat valid
   m_axis_tready         in    1     beat taken when high with tvalid
   m_axis_tdata          out   64    four signed 16-bit samples, sample 0 in bits 15:0
   m_axis_tlast          out   1     beat holds the segment's last payload sample
   m_axis_tdest          out   2     channel
   ===================== ===== ===== ==================================================

.. table:: APB4 slave (apb_clk)

   ===================== ===== ===== ==================================================
   Port                  Dir   Width Function
   ===================== ===== ===== ==================================================
   apb_psel              in    1     select
   apb_penable           in    1     access phase
   apb_pwrite            in    1     write
   apb_paddr             in    12    byte address, bits 1:0 ignored
   apb_pwdata            in    32    write data
   apb_pstrb             in    4     byte strobes of a write
   apb_prdata            out   32    read data
   apb_pready            out   1     transfer ends
   apb_pslverr           out   1     transfer failed, valid with pready
   ===================== ===== ===== ==================================================

.. table:: Clocks, resets and test

   ===================== ===== ===== ==================================================
   Port                  Dir   Width Function
   ===================== ===== ===== ==================================================
   core_clk              in    1     core clock
   core_rst_n            in    1     core reset, active low
   apb_clk               in    1     APB clock
   apb_rst_n             in    1     APB reset, active low
   test_mode             in    1     scan test; bypasses reset synchronizers
   scan_en               in    1     scan shift enable; opens every clock gate
   scan_in               in    20    chain inputs
   scan_out              out   20    chain outputs
   mbist_en              in    1     memory BIST request, asynchronous
   mbist_done            out   1     BIST sequence finished
   mbist_fail            out   1     some memory failed, valid with mbist_done
   ===================== ===== ===== ==================================================

4 Input stream
==============

4.1 Segments
------------

A segment is one AXI4-Stream packet for one channel. TDEST is read on every
beat, and beats of different channels may be interleaved one by one. Full rate
needs this: a source that sends each segment whole feeds one partition at a
time and limits the block to about 3 samples a cycle.

A channel's first beat is the first beat for that channel after reset or after
that channel's last TLAST. On it the block samples TUSER, the channel's enable
(CTRL) and the channel's range code (RANGEn). All three apply to the whole
segment, whatever is written to CTRL or RANGEn before its TLAST. TUSER on other
beats is ignored.

.. table:: TUSER fields

   ====== ========= ==========================================================
   Bits   Field     Meaning
   ====== ========= ==========================================================
   2:0    phase     interleave phase of the segment's first sample
   7:3    discard   D, leading samples that only warm the filters
   13:8   set       FIR coefficient set
   ====== ========= ==========================================================

The warm-up W is TAPS + 2 samples (13 for the 11-tap FIR). D must be a
multiple of 4 and at least W, so the valid values are 16, 20, 24 and 28. Any
other value is raised to the next valid one (0 to 16 give 16, 17 to 20 give 20,
29 to 31 give 32) and sets ERROR.discard for the channel. The raised value D'
is used from then on.

A segment of N beats holds 8N samples, of which the last 8N - D' are payload.
Payload is a multiple of 4, so every output beat is full. A segment with no
payload (8N <= D') warms the filters, produces no output and sets ERROR.empty
for the channel.

4.2 Disabled channels
---------------------

A segment whose first beat finds its channel disabled is accepted and dropped
to its TLAST, and DROPSn counts it at its first beat. A dropped segment
sets no ERROR bit. Enabling the channel during the segment
does not revive it. Disabling a channel during a segment does not cut the
segment short: it completes with its TLAST.

4.3 Flow control
----------------

Each channel holds one beat at the top and a 1,024-sample segment buffer with
descriptors for 8 segments in its partition. A beat for a channel whose buffer
or descriptor queue is full waits at the input register and blocks
``s_axis_tready`` for all channels, in order. No beat is ever lost or
reordered within a channel.

5 Processing
============

Every sample of a segment passes through the filters, payload or not. The
filters are never flushed: the first W outputs of a segment depend on the
previous segment of that channel and are discarded with the D' leading samples.
All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(floor), ``sat16`` clips to [-32768, 32767] and ``clip16`` to the symmetric
range [-32767, 32767].

5.1 Phase
---------

Sample i of a segment (i from 0, discarded samples included) has phase
p(i) = (phase + i) mod 8.

5.2 Interleave-mismatch correction
----------------------------------

The correction memory of the channel is read at address {range[4:0], p(i)}
for every sample, with the range code sampled at the segment's first beat. Its
word holds:

.. table:: Correction word (64 bits)

   ====== ======= ======== ==========================================
   Bits   Field   Format   Meaning
   ====== ======= ======== ==========================================
   9:0    offset  s10      added in quarter input LSBs
   23:10  gain    u14      8192 is a gain of 1
   33:24  h0      s10      skew tap of the current sample, 256 is 1
   43:34  h1      s10      tap of the previous sample
   53:44  h2      s10      tap of the sample before
   63:54  h3      s10      tap of the oldest sample
   ====== ======= ======== ==========================================

For input sample x[n] (s8), with the coefficients of sample n:

* s[n] = 4·x[n] + offset (11 bits)
* g[n] = (s[n] · gain) >>> 11 (14 bits)
* z[n] = sat16((h0·g[n] + h1·g[n-1] + h2·g[n-2] + h3·g[n-3]) >>> 8)

5.3 Channel-response FIR
------------------------

The FIR has TAPS = 11 taps b0 to b10 (s12, 1024 is 1). Set k of the FIR memory
occupies addresses 4k to 4k + 3, and word w holds taps 4w to 4w + 3, tap 4w in
bits 11:0, 4w + 1 in 23:12, 4w + 2 in 35:24 and 4w + 3 in 47:36. Word 3 of each
set and bits 47:36 of word 2 are not used with 11 taps. The taps of a segment's
set are loaded before the segment's first sample reaches the FIR and take
effect with that sample.

* y[n] = b0·z[n] + b1·z[n-1] + ... + b10·z[n-10] (32 bits, exact)

5.4 Rounding
------------

* out[n] = clip16(rhe(y[n] / 1024))

where rhe rounds to the nearest integer, ties to even. A rounded value of
-32768 or below gives -32767 (0x8001), and one of 32768 or above gives 32767
(0x7FFF), so the output range is -32767 to +32767. The range is symmetric
because the display processor inverts a channel by negating its samples,
and -32768 has no 16-bit negation. A tie at -32767.5 rounds to -32768 and
so also gives -32767. With unit coefficients (offset 0, gain 8192, h0 256,
b0 1024, others 0) out[n] = 16·x[n].

6 Output stream, latency and throughput
=======================================

Payload samples leave in order within each channel, four a beat, sample 0 the
oldest, with TDEST naming the channel. Beats of different channels are
interleaved in any order. TLAST marks the beat holding the segment's last
sample. ``m_axis_tvalid`` stays high and the beat stable until taken.

The latency of an input beat is counted in core cycles from the edge that
accepts it on ``s_axis`` to the edge that transfers, on ``m_axis``, the beat
holding the corrected output of its last sample. It is exactly 35 cycles
when ``m_axis_tready`` is high, no beat of another channel is in the block,
and every earlier sample of the beat's channel has left the filters when the
beat is accepted. The display processor aligns channels by this figure.

The wake of an idle partition does not add to it. Only a segment's first
beat waits for the wake, that beat's samples are all discarded (D' is at
least 16), and the partition's clock then runs until the segment's TLAST.
Earlier samples of the channel still waiting in the segment buffer, beats of
other channels and a low ``m_axis_tready`` can each make the latency longer.

Each partition takes one sample into its filters every core cycle while its
segment buffer holds samples and it holds a credit for the next payload
beat: 640 MS/s for the block at 160 MHz with four channels interleaved.
Warm-up samples need no credit. A segment of one beat holds its partition
for 16 cycles. Credits count output beats, 128 a channel. With
``m_axis_tready`` low the output buffer (512 beats) fills, the partitions
stop issuing, their segment buffers fill and ``s_axis_tready`` falls.
Nothing is lost.

7 Registers
===========

The registers are 32 bits wide at word addresses. Unused bits read 0, and
writes honour PSTRB. An access to an unlisted address completes with PSLVERR,
reads 0 and changes nothing. A write to a read-only or read-clear register
is ignored without error.

APB registers answer with no wait state. A core register is reached through a
request and acknowledge handshake across the clock boundary, so its transfer
holds ``apb_pready`` low for about 4 APB cycles, or about 8 for a coefficient
access. Section 7.1 gives the bounds. While the core is in reset such an
access completes with PSLVERR.

.. table:: Register map

   ====== ========== ====== ====== ========================================================
   Offset Name       Access Domain Fields
   ====== ========== ====== ====== ========================================================
   0x000  ID         RO     APB    0x4551_0302; 15:8 base-layer revision, 7:0 metal revision
   0x004  CTRL       RW     core   3:0 channel enable
   0x008  STATUS     RO     core   3:0 channel busy; 8 BIST done; 9 BIST fail
   0x00C  ERROR      W1C    core   3:0 discard raised; 7:4 empty segment
   0x010  RANGE0     RW     core   4:0 range code of channel 0 (RANGE1 to 3 at 0x014 to 0x01C)
   0x020  DROPS0     RC     core   15:0 dropped segments of channel 0, saturating (DROPS1 to 3 at 0x024 to 0x02C)
   0x030  BIST_FAIL  RO     core   13:0 fail flag of each memory (Section 9)
   0x040  COEF_ADDR  RW     APB    7:0 word address; 8 memory (0 correction, 1 FIR); 13:12 channel
   0x044  COEF_WLO   RW     APB    write data 31:0
   0x048  COEF_WHI   RW     APB    write data 63:32
   0x04C  COEF_CMD   WO     core   0 write (1) or read (0). A write performs the access
                                   whatever PSTRB holds. Bit 0 not strobed counts as 0
   0x050  COEF_RLO   RO     APB    read data 31:0 of the last read
   0x054  COEF_RHI   RO     APB    read data 63:32 of the last read
   ====== ========== ====== ====== ========================================================

A channel is busy (STATUS) while its partition holds any beat, sample, credit
or access in flight, or while the scheduler holds a beat or an open packet for
it. The busy bits read 0 during BIST, which holds that logic in reset. DROPSn
clears when read (RC). COEF_CMD reads 0, and after a read of the FIR memory
bits 63:48 of COEF_RHI read 0. All core registers reset to 0.

ID bits 31:16 read 0x4551, the characters EQ. Bits 15:8 count base-layer
revisions and bits 7:0 metal revisions of that base, so release 3.2, the
second metal revision of release 3.0, reads 0x4551_0302. ID is the only
register whose value differs from release 2.0. Section 13 gives the value of
each release.

7.1 Access time
---------------

An access to a core register is handed to the core through a two-flop
synchronizer, at most 3 core cycles after the APB side raises its request.
The core acknowledges every access it has been handed within 13 core cycles,
or within 15 when it waits as the block leaves BIST (Section 9). The longest
case is a coefficient read that must first start a stopped partition's
clock. A BIST entry or a core reset during an access can only
shorten it, because either one ends the partition's part of the access at
once (Sections 2.1 and 9).

The bounds at the port follow from these figures and from the synchronizer
that returns the acknowledge. They are counted from the rising ``apb_clk``
edge that samples the setup phase to the rising edge that raises
``apb_pready``, in core cycles (TC) and APB cycles (TA). The first access to a
core register after an APB reset can also wait for an access that the reset
abandoned (Section 2.2). The bounds are listed below.

.. table:: Access time

   ============================================= ============= ===================
   Access                                        Bound         At 6.25 and 20 ns
   ============================================= ============= ===================
   APB register or unlisted address              0             0 ns
   core register                                 19 TC + 4 TA  199 ns
   core register, waiting as the block leaves    21 TC + 4 TA  212 ns
   BIST
   first core register access after an APB reset 33 TC + 8 TA  367 ns
   ============================================= ============= ===================

Because ``apb_pready`` rises on an APB edge, a transfer lasts a whole number
of APB cycles. At 6.25 and 20 ns the longest coefficient read that wakes a
stopped partition takes 160 ns, and the longest first access after an APB
reset 220 ns, on the RTL and on the 3.0 netlists alike (runs ``bench-30``
and ``signoff-30``).

8 Coefficient memories
======================

A write to COEF_CMD reads or writes one word of the memory that COEF_ADDR
names, with the data of COEF_WLO and COEF_WHI. The transfer ends when the
word is written or read, and a read leaves the word in COEF_RLO and COEF_RHI.
The access is carried out only while the channel is disabled and not busy.
Otherwise, or while the core is in reset, the transfer completes with PSLVERR
and nothing changes. The partition's clock is started for the access, so a
channel whose clock has stopped can be loaded.

Coefficients are undefined after a core reset and after a BIST run, and must
be written before a channel is enabled.

9 Memory BIST
=============

Raising ``mbist_en`` runs March SS (22N) on all 14 memories in lock step:
up/down (w0); up (r0, r0, w0, r0, w1); up (r1, r1, w1, r1, w0); down (r0, r0,
w0, r0, w1); down (r1, r1, w1, r1, w0); up/down (r0), with solid backgrounds.
On the synchronized rise of ``mbist_en`` the block stops accepting input,
discards all traffic in flight, holds its functional logic in reset and starts
every partition's clock. ``s_axis_tready`` and ``m_axis_tvalid`` fall on the
core clock edge at which the hold begins, even while a beat is offered or not
yet taken, and ``m_axis_tlast`` and ``m_axis_tdest`` fall to 0 with them. They
fall from flops and are timed as on any other edge, and they stay low until
the block leaves BIST. A 2.0 part lowers them on the same edge through its
functional reset, whose delay is not timed, so at the slow corner they can
settle later than the output timing allows. The run takes about 5,700 core
cycles, then ``mbist_done`` rises, with ``mbist_fail`` high if any memory
failed. Both hold until ``mbist_en`` falls. The block then leaves BIST in its
reset state with CTRL, RANGEn and the coefficients cleared or undefined.
BIST_FAIL and the STATUS BIST bits keep the result until the next run or core
reset.

.. table:: BIST_FAIL bits

   ========= ======================================
   Bits      Memory
   ========= ======================================
   3c + 0    segment buffer of channel c
   3c + 1    correction memory of channel c
   3c + 2    FIR memory of channel c
   12, 13    output buffer, even and odd beats
   ========= ======================================

If ``mbist_en`` falls before ``mbist_done``, the run is abandoned. The block
leaves BIST as after a full run, and STATUS bits 8 and 9 and BIST_FAIL read
0.

Register accesses to the core during BIST complete with PSLVERR and change
nothing, except reads of STATUS and BIST_FAIL. In the core cycle after the
hold begins the core takes no access, and an access that waits for a
partition's answer stays waiting, so an access that a 3.0 part answers in
that cycle is answered one core cycle later. The block leaves BIST when its
functional logic is released, about 8 core cycles after ``mbist_en`` falls,
and CTRL, ERROR, RANGEn and DROPSn stay in reset for two more core cycles.
An access that reaches the core in those cycles waits until they are
released and is then carried out, so every write that ends OKAY stands. With
the clocks at 6.25 and 20 ns, writes issued up to 2 core cycles after the
fall of ``mbist_en`` ended with PSLVERR, and later ones OKAY with their
value kept (run ``bench-33``).

10 Contention
=============

These are the outcomes wherever two requests can meet on one register,
memory or port.

.. table:: Outcomes of contention

   ========================================== ===============================================================
   Case                                       Outcome
   ========================================== ===============================================================
   coefficient access and streaming           PSLVERR while the channel is enabled, busy, or has an open
                                              packet or held beat; a segment whose first beat arrives during
                                              an allowed access finds the channel disabled and is dropped
   CTRL write during a segment                the segment keeps the enable seen at its first beat. A first
                                              beat accepted while the write's transfer is in progress may
                                              take either value
   RANGEn write with segments queued          queued segments keep the range seen at their first beat. A
                                              first beat accepted while the write's transfer is in progress
                                              may take either value
   APB access and core reset                  PSLVERR; the access is never carried out after the reset
   APB reset during a core access             the core completes it once; the next access waits for it
   wake and sleep of a partition              a beat or an access is handed over only after the partition's
                                              clock runs; the partition stops its clock only when nothing is
                                              in flight and every credit has returned
   BIST entry during traffic                  input stops, traffic in flight is discarded without output
   output buffer full                         cannot overflow: credits stop issue at the partitions
   segment buffer or descriptor queue full    the beat waits and ``s_axis_tready`` falls
   two channels ready for the output          round-robin over the channels
   ========================================== ===============================================================

11 Scan
=======

The block has full scan. With ``test_mode`` high and ``scan_en`` high every
clock gate is open and the 20 chains shift at up to 20 MHz. Chain c of
partition p runs from ``scan_in[4p + c]`` to ``scan_out[4p + c]``. Chains 16 to
18 are the top's core chains and chain 19 its APB chain. No chain inverts, and
none mixes clocks. Before scan insertion ``scan_out`` is held low.

Release 3.0 keeps this protocol (ports, phases and tester clock). Its
registers move within the pipeline stages, so the chain lengths, the chain
order and the test time differ from those of release 2.0, and a tester
program of release 2.0 does not fit a 3.0 part. The chains of the 3.0
final netlists are given in the following table (run ``scan-2``).

.. table:: Scan chains

   ======== ======== ============== ==========================================
   Chains   Clock    Flops a chain  Logic
   ======== ======== ============== ==========================================
   0 to 15  core_clk 740 to 743     partition p = chain / 4
   16 to 18 core_clk 1,305 to 1,306 scheduler, merge, output buffers, BIST
                                    controller, core side of the registers
   19       apb_clk  280            APB side of the registers
   ======== ======== ============== ==========================================

11.1 Test protocol
------------------

A scan test starts and ends in reset, and each pattern captures on one clock
only. The table below gives the port values by phase. Ports not named hold
any steady value, and ``mbist_en`` stays low throughout.

.. table:: Scan test phases

   ========== =========== ========= ========= ========================= ======================================
   Phase      core_rst_n, test_mode scan_en   Clocks                    Notes
              apb_rst_n
   ========== =========== ========= ========= ========================= ======================================
   entry      0           0 to 1    any       stopped                   reset synchronizers bypassed from here
   set-up     0 to 1      1         any       stopped                   both resets held high until exit
   load       1           1         1         both, at most 20 MHz      all 20 chains, the longest chain's length
   settle     1           1         1 to 0    stopped                   ``scan_en`` low for one shift period
   capture    1           1         0         one pulse on ``core_clk`` never both clocks in one pattern
                                              or on ``apb_clk``
   release    1           1         0 to 1    stopped                   one shift period before the unload
   unload     1           1         1         both, at most 20 MHz      overlaps the next pattern's load
   exit       0           1 to 0    any       stopped                   resets low before ``test_mode`` falls
   restart    0 to 1      0         0         running                   normal reset release (Section 2)
   ========== =========== ========= ========= ========================= ======================================

With ``test_mode`` high the reset ports drive every reset directly, so the
resets must be low while ``test_mode`` changes. When ``test_mode`` falls the
resets return to the synchronizers, whose flops hold the last unloaded bits
along with the BIST controller and the functional hold. A block that leaves
test mode with its resets high can report ``mbist_done`` with no March run,
so the exit must be followed by a normal reset release before any other use.

A reset released in test mode reaches the flops through the whole reset tree,
with no synchronizer to take up the spread of its arrival. The tester
therefore releases each reset with both clocks stopped low for at least one
tester period (50 ns) before and after the release, as in the set-up phase.

Everything done with ``test_mode`` high, scan or any other use, runs both
clocks at the tester period of 50 ns or longer, because no mode times
test-mode logic at the functional periods. A clock is stopped, started or
given another period only while it is low, and none of its high or low
phases is shorter than half of the period in use.

With ``test_mode`` high and ``scan_en`` low, the block streams and answers
registers as in function mode, with ``mbist_en`` low.

A capture on one clock keeps the other clock's flops at their loaded values,
and no path between the two asynchronous clocks is captured. The capture
pulse has the shift period's width, and the clock that does not capture
stays low.

11.2 Masked flops and memories
------------------------------

During shift and capture the 14 SRAMs carry out whatever their functional
pins and the scanned BIST controls ask, A_BIST_EN among them. A_BIST_EN can
therefore change next to an operation, which the macro does not allow. The
memories' read data is unknown to the test, so every flop whose captured value
depends on SRAM read data is masked. These are the 704 registers that take
the read words directly: 144 in each partition (32 of the segment buffer, 64
of the correction memory and 48 of the FIR memory) and 128 at the top (the
two output buffers). The retiming moves none of them, and the 3.0 list
names the same flops as that of release 2.0 (run ``scan-2``). The hand-off
lists them by name.

The memory contents are undefined after a scan test, as after a core reset,
and the coefficients must be written again. A BIST run after the test's exit
passes.

11.3 Test time
--------------

A pattern takes as many shift cycles as the longest chain holds flops (L)
for its load and unload, which overlap, and three shift periods for the
settle, capture and release phases, so at 20 MHz a set of N patterns takes
((L + 3) N + L) x 50 ns. In release 3.0, L is 1,306 (run ``scan-2``),
one more than in release 2.0, so a pattern takes 65.45 us and a set of N
patterns (1,309 N + 1,306) x 50 ns. No pattern set is delivered with the
block.

12 Partition boundary
=====================

Each channel partition (``eq_channel``) is hardened once and placed four times.
All its ports are in the core domain.

.. table:: eq_channel ports

   ============= ===== ===== ==============================================================
   Port          Dir   Width Function
   ============= ===== ===== ==============================================================
   core_clk      in    1     root clock, before the partition's clock gate
   core_rst_n    in    1     synchronized core reset (clock gate enable, BIST flags)
   func_rst_n    in    1     functional reset: core reset, or held during BIST
   test_mode     in    1     scan test
   scan_en       in    1     scan shift; opens the clock gate
   scan_in       in    4     chain inputs
   scan_out      out   4     chain outputs
   seg_valid     in    1     beat valid
   seg_ready     out   1     beat taken when high with seg_valid
   seg_data      in    64    eight samples
   seg_first     in    1     first beat of a segment
   seg_last      in    1     last beat of a segment
   seg_phase     in    3     phase of the first sample, with seg_first
   seg_discard   in    6     raised discard count D', with seg_first
   seg_set       in    6     FIR coefficient set, with seg_first
   seg_range     in    5     range code, with seg_first
   wake          in    1     start the clock
   busy          out   1     anything in flight, or a credit out
   smp_valid     out   1     one payload sample
   smp_data      out   16    corrected sample
   smp_last      out   1     last sample of the segment
   smp_credit    in    1     one beat credit returned (one-cycle pulse)
   cfg_req       in    1     coefficient access request (level)
   cfg_write     in    1     write (1) or read (0)
   cfg_mem       in    1     0 correction memory, 1 FIR memory
   cfg_addr      in    8     word address
   cfg_wdata     in    64    write data (FIR memory: bits 47:0)
   cfg_ack       out   1     access done (level)
   cfg_rdata     out   64    read data, valid with cfg_ack
   bist_mode     in    1     memories in BIST mode (A_BIST_EN)
   bist_men      in    1     BIST memory enable
   bist_wen      in    1     BIST write
   bist_ren      in    1     BIST read
   bist_addr     in    8     BIST address
   bist_data     in    1     background written, and expected on reads
   bist_clear    in    1     clears the fail flags
   bist_fail     out   3     sticky fail flags: segment buffer, correction, FIR
   ============= ===== ===== ==============================================================

The handshakes on the boundary follow these rules.

* ``seg_ready`` is high only while the partition's clock runs. The top raises
  ``wake`` at least three cycles before it asserts ``seg_valid`` or
  ``cfg_req``, and holds it until the beat is taken or the access is
  acknowledged.
* ``cfg_req`` rises with the command stable, ``cfg_ack`` rises when the access
  is done, ``cfg_req`` then falls and ``cfg_ack`` follows it down two cycles
  later. The partition registers the command before it reaches the memory
  pins.
* The partition takes one credit when it issues the first sample of each group
  of four payload samples, and starts with 128. ``busy`` is high while any
  credit is out.
* BIST operations are registered once inside the partition before the memory
  pins. A read's fail flag is set four cycles after the read is presented.

12.1 Clock gating
-----------------

Each partition's clock passes through one clock gate at its ``core_clk`` pin.
The gate's enable is a register on the ungated clock that samples ``wake``,
``bist_mode`` and the partition's own activity, and the gate passes each
sample to the following rising edge. ``busy`` is the same activity, registered
on the gated clock. Once ``wake`` and ``busy`` are both low, outside BIST and
the functional reset, the clock gives at most one more rising edge. It starts
again on the second rising edge after ``wake`` rises.

At the block's ports this gives the bounds below, which hold when no beat of
the channel is accepted in the meantime. The credit of the last output beat
returns through two registers in the output merge and is counted on the
partition's next edge. ``busy`` falls on the edge after that, which is the
clock's last. At the end of a coefficient access the registers unit lowers
``wake`` on the edge that raises its acknowledge to the APB side. The
acknowledge needs at least two APB cycles to reach ``apb_pready``, so the
clock stops at least 25 ns before ``apb_pready`` rises.

.. table:: Clock stop of an idle partition

   ============================================== ==========================================
   Partition becomes idle                         Last rising edge of its clock
   ============================================== ==========================================
   the beat with its channel's last owed sample   3 core cycles after the edge that
   is transferred on ``m_axis``                   transfers the beat
   a coefficient access to it ends                before ``apb_pready`` of the COEF_CMD
                                                  transfer rises
   ============================================== ==========================================

13 Revisions
============

Release 3.2 is a metal-only change of release 3.0 at the top. In the core
cycle that follows BIST entry (Section 9) the register unit takes no access
and an access that has its answer from the partition waits, because the
functional clear is still reaching their inputs. An access that release 3.0
answers in that cycle is therefore answered one core cycle later. As the
block leaves BIST, an access that reaches the core while the functional
reset still holds the core registers waits until they are free. Release 3.0
carried out such a write, ended it OKAY and lost it. Every other cycle of
every port is that of release 3.0. ID reads 0x4551_0302. Release 3.1, the
first metal revision, held the register unit at BIST entry alone. It was
signed off and not released.

Release 3.2 states the rules of reset release that simulation with the
layout's delays relies on. A reset in function mode may be released at any
phase of its clock (Section 2). The stream handshakes are bounded at a core
reset by 10 ns from the fall of ``core_rst_n`` and stay low from then until
the core domain leaves reset (Section 2.1). In test mode a reset is released
with both clocks stopped for a tester period on each side, and every use of
test mode runs at the tester period (Section 11.1).

Release 3.0 is the 160 MHz grade of release 2.0, a revision of every layer.
Its core clock is 6.25 ns and the block takes 640 MS/s. Every port keeps
the behaviour of release 2.0 on the same clock edges: register map, flow
control, output range, BIST and the latency of exactly 35 cycles. ID reads
0x4551_0300, and the scan chains are restated from its netlist (Section 11).

Release 2.0 is a revision of every layer. Its RTL holds the symmetric
output range (Section 5.4) that release 1.3 made as a metal-only change of
release 1.2, and ID reads 0x4551_0200. Latency, throughput, flow control
and every other register are the same as in release 1.3. Each chain of
Section 11 also holds the spare flops of its clock domain, which earlier
releases left out of the chains. The releases are listed below.

.. table:: Revisions

   ======= =========== ================ ============== ==================================================
   Release ID          Output range     Layers changed Change
   ======= =========== ================ ============== ==================================================
   1.0     0x4551_0100 -32768 to +32767 all            first release
   1.1     0x4551_0100 -32768 to +32767 none           scan capture mode timed and simulated, sign-off
                                                       power and drop, test hand-off; layouts of 1.0
   1.2     0x4551_0100 -32768 to +32767 all            spare groups at both levels, standard-cell
                                                       Liberty 0.1.4, the PDK's extra DRC rules
   1.3     0x4551_0101 -32767 to +32767 Metal1 to      symmetric output range and metal revision in ID,
                                        Metal4, Via1   made with spare cells of 1.2
                                        to Via3
   2.0     0x4551_0200 -32767 to +32767 all            function of 1.3 in the RTL, top's clock tree
                                                       balanced against the partitions, flat hold with
                                                       no extra margin, spare flops in the scan chains
   3.0     0x4551_0300 -32767 to +32767 all            160 MHz grade: core clock 6.25 ns, 640 MS/s,
                                                       registers retimed within their stages, ports
                                                       cycle-exact with 2.0, scan chains restated
   3.1     0x4551_0301 -32767 to +32767 Metal1 to      register unit held in the cycle after BIST
                                        Metal4, Via1   entry, made with spare cells of 3.0; signed off
                                        to Via3        and not released
   3.2     0x4551_0302 -32767 to +32767 Metal1 to      register unit held in the cycle after BIST
                                        Metal4, Via1   entry, and core accesses held while the
                                        to Via3        functional reset holds the registers after
                                                       BIST, made with spare cells of 3.0; reset
                                                       release rules stated: release at any phase in
                                                       function mode, stream handshakes low from 10 ns
                                                       after a core reset's fall, test-mode releases
                                                       with both clocks stopped, test mode at the
                                                       tester period
   ======= =========== ================ ============== ==================================================

Releases 1.0 to 1.2 share one RTL, and release 1.2 was laid out again from
it, so all three read the same ID. In them a rounded value of -32768 or
below gave -32768 (0x8000), out[n] = sat16(rhe(y[n] / 1024)).

A bench or an equivalence check must take the RTL of the netlist's own
release. The repository's RTL and reference model are those of release 3.0,
whose layouts were signed off at 6.25 ns in run ``signoff-30``, and its
testbench is that of release 3.0 with the reset rules above. The patches of
release 3.2 add the testbench run ``bist_exit``. Releases 1.0 to 2.0 were
built from commits 32bacda, a764467, 5bcf9cf, 6538bfb and 1822ed1, and the
sources of release 1.3 are those of release 1.2 with the patches that its
commit holds in ``eco/``. Release 3.0 was built from commit e82bbad, and the
sources of release 3.2 are those of release 3.0 with the patches in
``eco/``.
