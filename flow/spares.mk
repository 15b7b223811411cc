# ==========================================================================
# spares.mk
# Spare cell groups of both levels, for a metal-only ECO
# ==========================================================================

# One group as master:count, the plan's group for Release 1.2, and the tie
# cell that holds its inputs low. A tie cell drives at most seven inputs,
# within the kit's fanout limit of 8, so a group of 22 tied inputs has four.
export SPARE_GROUP_CELLS = sg13g2_sdfrbpq_1:1 sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_a21oi_1:1 \
                           sg13g2_o21ai_1:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_1:2
export SPARE_TIE_CELL    = sg13g2_tielo
export SPARE_TIE_FANOUT  = 7
# Pins of the spare flop that stay off the ties: it sits in a scan chain of
# its clock domain, with that domain's reset after the test-mode bypass.
# A flop whose clear is held would stop its chain. Reset synchronizer
# stages take the reset ahead of the bypass, so a spare never copies theirs.
export SPARE_FLOP_LIVE_PINS = SCD SCE RESET_B
export SPARE_RESET_SKIP     = *reset_sync.*
# Fanout limit of the kit, which the new reset and scan enable loads keep
export SPARE_NET_FANOUT     = 8
# Rows either side of a group's point searched for free row space, and the
# distance from the point beyond which a free place is not taken. Without
# that bound a flop went up to 367 um from its group's gates.
export SPARE_REACH_ROWS  = 4
export SPARE_REACH_UM    = 25

SPARE_SETTINGS := SPARE_GROUP_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_FLOP_LIVE_PINS SPARE_RESET_SKIP \
                  SPARE_NET_FANOUT SPARE_REACH_ROWS SPARE_REACH_UM
