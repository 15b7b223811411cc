# ============================================================================
# eq_channel.toml
# Sign-off configuration of the channel partition
# ============================================================================
include = "signoff/eq_channel.limits.toml"
design = "designs/eq_channel.json"

[files]
synth = "build/eq_channel/synth/eq_channel.v"
def = "build/eq_channel/final/eq_channel.def"
gds = "build/eq_channel/final/eq_channel.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
