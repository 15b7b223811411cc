# ==========================================================================
# eco_repair.tcl
# laypnr repair of routed timing for the layout ECO
# ==========================================================================

# Sourced by the partition's ECO stage in place of its own repair round.
# repair_routed_timing repairs on extracted values, routes the changed nets
# and extracts again, and takes back a round that made things worse. The
# fill is laid again afterwards, since the repair needs free sites.
remove_fillers

repair_routed_timing -rounds $::env(CHANNEL_ECO_ROUNDS) \
  -setup_margin 0 -hold_margin $::env(CHANNEL_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(CHANNEL_RC_RULES)] \
  -route_args [list -bottom_routing_layer $::env(CHANNEL_MIN_ROUTING_LAYER) \
                    -top_routing_layer $::env(CHANNEL_MAX_ROUTING_LAYER)]

filler_placement $::env(CHANNEL_FILL_CELLS)
global_connect
