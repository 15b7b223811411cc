.. ============================================================================
.. urial_eq-flathold-1.rst
.. Attempt at the flat hold miss on the stream inputs
.. ============================================================================

==========================
Run urial_eq-flathold-1
==========================

The flat run of both levels (run ``scripts-1``) missed hold at the fast
corner by up to 0.070 ns on 26 paths from ``s_axis_*`` into the scheduler's
input register, and by 0.004 ns on one path from ``scan_in[17]``. The top
alone holds these paths by +0.101 ns. The port budgets count from the mean
clock arrival, which in the flat run also covers the partitions' registers
and lies 0.29 ns earlier than the clock of the scheduler's input register.

The top's flow was given a hold uncertainty of 0.25 ns, 0.2 ns over the
clock's own, at the 84 registers found behind the stream and scan inputs
through buffers, and was rerun from the floorplan to GDS. The flat run then
read:

.. table:: Flat timing before and after

   ====== ====== ================ ================ =====================
   Mode   Corner Setup WNS before Setup WNS after  Hold WNS before/after
   ====== ====== ================ ================ =====================
   func   slow   +0.545           -0.259           +0.086 / +0.086
   func   fast   +2.360           +2.268           -0.070 / -0.057
   ====== ====== ================ ================ =====================

The hold paths of the stream data passed, but a hold miss of 0.057 ns
remained on ``s_axis_tvalid`` into ``u_scheduler.input_valid``, whose path
runs through logic that the buffer walk does not follow. The rerun also
placed the top differently, and two setup paths across the partition
boundary, seen only flat, failed: ``u_chan2/u_fir.cfg_ack`` into
``u_regs.resp_data[0]`` by 0.259 ns and ``u_scheduler.input_dest[0]`` into a
clock gate by 0.083 ns.

The change was taken back and the signed-off top restored, because a new
whole sign-off of the top and a second attempt did not fit before the
landing. The flat hold miss stays open in ``signoff/pending``. A next attempt
should apply the margin to every register on an ``s_axis`` input path, not
only those behind buffers, and should time the cross-boundary paths flat in
the top's own repair, so that a new placement cannot open them unseen.
