# ==========================================================================
# Makefile
# Build targets of Urial-EQ
# ==========================================================================

include tools/tools.mk

.PHONY: synth-eq_channel synth-urial_eq equiv-eq_channel equiv-urial_eq early-eq_channel early-urial_eq \
        equiv-gpl-eq_channel early-gpl-eq_channel

# ==========================================================================
# Synthesis
# ==========================================================================

synth-eq_channel: $(SYNTH_DIR)/eq_channel/eq_channel.v
synth-urial_eq: $(SYNTH_DIR)/urial_eq/urial_eq.v

# ==========================================================================
# Equivalence
# ==========================================================================

equiv-eq_channel: $(EQUIV_DIR)/eq_channel/result.txt
equiv-urial_eq: $(EQUIV_DIR)/urial_eq/result.txt

# The partition's netlist after global placement, as continuous integration
# checks it
equiv-gpl-eq_channel: $(EQUIV_DIR)/eq_channel_gpl/result.txt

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

.PHONY: signoff handoff views-urial_eq

# Every level from the sources to GDS, the partition first because the top
# reads its final views and its sign-off report, then the project's own
# scripts
# The top's partition database is found by a wildcard, which this make's
# directory cache would answer from before the partition was built, so the
# second make must not inherit it. SIGNOFF_ARGS passes flags such as
# --release or --record to the sign-off command at both levels.
SIGNOFF_ARGS ?=
export SIGNOFF_ARGS

signoff:
	$(MAKE) signoff-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) abstract-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) check-scripts

HANDOFF := build/handoff
TOP_VIEWS := build/urial_eq/views

# The top's own views, one corner a session as for the partition
define top_view
$(TOP_VIEWS)/urial_eq_$(1).lib: build/urial_eq/final/urial_eq.odb build/urial_eq/final/urial_eq.spef \
        build/eq_channel/abstract/eq_channel_$(1).lib flow/urial_eq/views.tcl constraints/urial_eq.sdc
	mkdir -p $(TOP_VIEWS)
	URIAL_VIEW_CORNER=$(1) URIAL_VIEW_DIR=$(TOP_VIEWS) URIAL_VIEW_LIBS="$(call urial_corner_libs,$(1))" \
	    URIAL_VIEW_CHANNEL_LIB=build/eq_channel/abstract/eq_channel_$(1).lib \
	    URIAL_VIEW_DB=build/urial_eq/final/urial_eq.odb URIAL_VIEW_SPEF=build/urial_eq/final/urial_eq.spef \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(TOP_VIEWS)/views_$(1).log flow/urial_eq/views.tcl \
	    > /dev/null 2>&1 || { tail -30 $(TOP_VIEWS)/views_$(1).log; exit 1; }
	@test -s $$@ || { echo "views $(1): no Liberty written"; exit 1; }
endef

$(foreach corner,slow typ fast,$(eval $(call top_view,$(corner))))

views-urial_eq: $(foreach corner,slow typ fast,$(TOP_VIEWS)/urial_eq_$(corner).lib)

handoff: gds-eq_channel abstract-eq_channel gds-urial_eq final-urial_eq views-urial_eq
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eq_channel $(HANDOFF)/urial_eq
	cp build/eq_channel/final/eq_channel.gds build/eq_channel/final/eq_channel.v \
	    build/eq_channel/final/eq_channel.spef build/eq_channel/final/eq_channel.def \
	    build/eq_channel/abstract/eq_channel.lef build/eq_channel/abstract/eq_channel_*.lib \
	    constraints/eq_channel.sdc $(HANDOFF)/eq_channel/
	cp build/urial_eq/final/urial_eq.gds build/urial_eq/final/urial_eq.v \
	    build/urial_eq/final/urial_eq.spef build/urial_eq/final/urial_eq.def \
	    $(TOP_VIEWS)/urial_eq.lef $(TOP_VIEWS)/urial_eq_*.lib \
	    constraints/urial_eq.sdc $(HANDOFF)/urial_eq/
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs md5sum > MANIFEST
