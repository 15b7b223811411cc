# ==========================================================================
# Makefile
# Build targets of Urial-EQ
# ==========================================================================

include tools/tools.mk

.PHONY: synth-eq_channel synth-urial_eq eqcheck-eq_channel eqcheck-urial_eq early-eq_channel early-urial_eq

# ==========================================================================
# Synthesis
# ==========================================================================

synth-eq_channel: $(SYNTH_DIR)/eq_channel/eq_channel.v
synth-urial_eq: $(SYNTH_DIR)/urial_eq/urial_eq.v

# ==========================================================================
# Equivalence
# ==========================================================================

eqcheck-eq_channel: $(EQUIV_DIR)/eq_channel/result.txt
eqcheck-urial_eq: $(EQUIV_DIR)/urial_eq/result.txt

# ==========================================================================
# Constraints
# ==========================================================================

# Early sign-off of a level's constraints on its synthesized netlist
early-eq_channel: $(SYNTH_DIR)/eq_channel/eq_channel.v
	signoff run signoff/eq_channel.toml --early $<

early-urial_eq: $(SYNTH_DIR)/urial_eq/urial_eq.v
	signoff run signoff/urial_eq.toml --early $<

# ==========================================================================
# Layout
# ==========================================================================

include flow/eq_channel/flow.mk
include flow/urial_eq/flow.mk
