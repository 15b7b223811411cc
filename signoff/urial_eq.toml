# ============================================================================
# urial_eq.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/urial_eq.limits.toml"
design = "designs/urial_eq.json"

[files]
synth = "build/urial_eq/synth/urial_eq.v"
def = "build/urial_eq/final/urial_eq.def"
gds = "build/urial_eq/final/urial_eq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
