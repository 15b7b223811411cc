# ==========================================================================
# Makefile
# Build targets of Urial-EQ
# ==========================================================================

include tools/tools.mk

.PHONY: synth-eq_channel synth-urial_eq eqcheck-eq_channel eqcheck-urial_eq early-eq_channel early-urial_eq \
        eqcheck-gpl-eq_channel early-gpl-eq_channel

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

# The partition's netlist after global placement, as continuous integration
# checks it
eqcheck-gpl-eq_channel: $(EQUIV_DIR)/eq_channel_gpl/result.txt

build/eq_channel/4_gpl.v: build/eq_channel/4_gpl.odb flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(PNR) -threads $(THREADS) -no_splash -exit flow/write_netlist.tcl \
	    > build/eq_channel/4_gpl_netlist.log 2>&1 || { tail -20 build/eq_channel/4_gpl_netlist.log; exit 1; }

# ==========================================================================
# Constraints
# ==========================================================================

# Early sign-off of a level's constraints on its synthesized netlist
early-eq_channel: $(SYNTH_DIR)/eq_channel/eq_channel.v
	signoff run signoff/eq_channel.toml --early $<

early-urial_eq: $(SYNTH_DIR)/urial_eq/urial_eq.v
	signoff run signoff/urial_eq.toml --early $<

# The partition as continuous integration places it
early-gpl-eq_channel: build/eq_channel/4_gpl.odb
	signoff run signoff/eq_channel.toml --early build/eq_channel/4_gpl.def

# ==========================================================================
# Layout
# ==========================================================================

include flow/eq_channel/flow.mk
include flow/urial_eq/flow.mk

# ==========================================================================
# Continuous integration
# ==========================================================================

.PHONY: ci

ci:
	bash tests/ci.sh

# ==========================================================================
# Project sign-off scripts
# ==========================================================================

include scripts/checks.mk
