# ==========================================================================
# eco.mk
# Release 3.1 sources patched from the 3.0 tree
# ==========================================================================

.PHONY: eco-src

# Metal-only ECO of the top. The partition keeps its 3.0 layout.
ECO_PATCH_urial_eq   := flow/eco/urial_eq.tcl
ECO_SIGNOFF_urial_eq := signoff/urial_eq_eco.toml
