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

# ==========================================================================
# Sign-off and hand-off
# ==========================================================================

.PHONY: signoff handoff

# Every level from the sources to GDS, the partition first because the top
# reads its views and its sign-off report, then the project's own scripts
signoff:
	$(MAKE) signoff-eq_channel
	$(MAKE) signoff-urial_eq
	$(MAKE) check-scripts

HANDOFF := build/handoff

handoff: gds-eq_channel abstract-eq_channel gds-urial_eq final-urial_eq
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eq_channel $(HANDOFF)/urial_eq
	cp build/eq_channel/final/eq_channel.gds build/eq_channel/final/eq_channel.v \
	    build/eq_channel/final/eq_channel.spef build/eq_channel/final/eq_channel.def \
	    build/eq_channel/abstract/eq_channel.lef build/eq_channel/abstract/eq_channel_*.lib \
	    constraints/eq_channel.sdc $(HANDOFF)/eq_channel/
	cp build/urial_eq/final/urial_eq.gds build/urial_eq/final/urial_eq.v \
	    build/urial_eq/final/urial_eq.spef build/urial_eq/final/urial_eq.def \
	    constraints/urial_eq.sdc $(HANDOFF)/urial_eq/
	cd $(HANDOFF) && find . -type f | sort | xargs md5sum > MANIFEST
