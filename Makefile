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

include flow/spares.mk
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
include scripts/gls_classes.mk

# ==========================================================================
# Port comparison with release 2.0
# ==========================================================================

include scripts/compare.mk

# ==========================================================================
# Timing study
# ==========================================================================

include scripts/speed.mk

# ==========================================================================
# Metal-only ECO
# ==========================================================================

include eco/eco.mk
include flow/eco/eco.mk
include scripts/masks.mk

# ==========================================================================
# Sign-off and hand-off
# ==========================================================================

.PHONY: signoff handoff views-urial_eq

# Both levels from the sources to GDS, each signed off, then the project's
# own scripts. The partition comes first at each step, because the top
# reads its views and its sign-off report.
# The top's partition database is found by a wildcard, which this make's
# directory cache would answer from before the partition was built, so the
# next make must not inherit it. SIGNOFF_ARGS passes flags such as
# --release or --record to the sign-off command at both levels.
SIGNOFF_ARGS ?=
export SIGNOFF_ARGS

# Release 3.2 is the metal-only ECO of the top on the release 3.0 layout.
# Both port comparisons run first, since they need no layout. Release 3.0
# is built and signed off at both levels, then the ECO is applied to its
# top, signed off, and every project script runs on the ECO databases.
signoff:
	$(MAKE) compare-ports
	$(MAKE) compare-ports-eco
	$(MAKE) gds-eq_channel spef-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) abstract-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) gds-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) eco-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-eco-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) check-scripts-eco

# Release 3.0 as it was signed off. Its check-bist-clear fails on the 81
# endpoints that release 3.2 fixes.
.PHONY: signoff-3.0

signoff-3.0:
	$(MAKE) compare-ports
	$(MAKE) gds-eq_channel spef-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) abstract-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) gds-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-eq_channel
	env -u URIAL_CHANNEL_DB $(MAKE) signoff-urial_eq
	env -u URIAL_CHANNEL_DB $(MAKE) check-scripts

# ==========================================================================
# Hand-off
# ==========================================================================

HANDOFF   ?= build/handoff

# Layout build folders that the views come from. Release 3.2 hands off the
# ECO top with the partition of 3.0; HANDOFF_BUILD_urial_eq=build gives the
# 3.0 top.
HANDOFF_BUILD            ?= build
HANDOFF_BUILD_eq_channel ?= $(HANDOFF_BUILD)
HANDOFF_BUILD_urial_eq   ?= build/eco
TOP_VIEWS     := $(HANDOFF_BUILD_urial_eq)/urial_eq/views

# The top's own views, one corner a session as for the partition, each on
# its corner's parasitics
TOP_VIEW_DB        := $(HANDOFF_BUILD_urial_eq)/urial_eq/final/urial_eq.odb
TOP_VIEW_SPEF_slow := $(HANDOFF_BUILD_urial_eq)/urial_eq/final/urial_eq_slow.spef
TOP_VIEW_SPEF_typ  := $(HANDOFF_BUILD_urial_eq)/urial_eq/final/urial_eq.spef
TOP_VIEW_SPEF_fast := $(HANDOFF_BUILD_urial_eq)/urial_eq/final/urial_eq_fast.spef

# Views of a level as name=source. The nominal SPEF is the typical corner's.
HANDOFF_VIEWS_eq_channel := $(HANDOFF_BUILD_eq_channel)/eq_channel/abstract
HANDOFF_VIEWS_urial_eq   := $(TOP_VIEWS)

define top_view
$(TOP_VIEWS)/urial_eq_$(1).lib: $(TOP_VIEW_DB) $(TOP_VIEW_SPEF_$(1)) \
        $(HANDOFF_VIEWS_eq_channel)/eq_channel_$(1).lib flow/urial_eq/views.tcl constraints/urial_eq.sdc
	mkdir -p $(TOP_VIEWS)
	URIAL_VIEW_CORNER=$(1) URIAL_VIEW_DIR=$(TOP_VIEWS) URIAL_VIEW_LIBS="$(call urial_corner_libs,$(1))" \
	    URIAL_VIEW_CHANNEL_LIB=$(HANDOFF_VIEWS_eq_channel)/eq_channel_$(1).lib \
	    URIAL_VIEW_DB=$(TOP_VIEW_DB) URIAL_VIEW_SPEF=$(TOP_VIEW_SPEF_$(1)) \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(TOP_VIEWS)/views_$(1).log flow/urial_eq/views.tcl \
	    > /dev/null 2>&1 || { tail -30 $(TOP_VIEWS)/views_$(1).log; exit 1; }
	@test -s $$@ || { echo "views $(1): no Liberty written"; exit 1; }
endef

$(foreach corner,slow typ fast,$(eval $(call top_view,$(corner))))

views-urial_eq: $(foreach corner,slow typ fast,$(TOP_VIEWS)/urial_eq_$(corner).lib)

handoff_views = $(1)/$(1).gds=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1).gds \
    $(1)/$(1).lef=$(HANDOFF_VIEWS_$(1))/$(1).lef \
    $(foreach corner,slow typ fast,$(1)/$(1)_$(corner).lib=$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib) \
    $(1)/$(1).v=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1).v \
    $(1)/$(1)_slow.spef=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1)_slow.spef \
    $(1)/$(1)_typ.spef=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1).spef \
    $(1)/$(1)_fast.spef=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1)_fast.spef \
    $(1)/$(1).def=$(HANDOFF_BUILD_$(1))/$(1)/final/$(1).def \
    $(1)/$(1).sdc=constraints/$(1).sdc \
    $(1)/$(1).limits.toml=signoff/$(1).limits.toml \
    $(if $(filter eq_channel,$(1)),$(foreach corner,slow typ fast,$(1)/$(1)_$(corner)_clock.txt=$(HANDOFF_VIEWS_$(1))/$(1)_$(corner)_clock.txt))

# The RTL, model, testbench and vectors of the commit built, so that a
# chip-level bench simulates what the netlists do
HANDOFF_SOURCE_DIR ?= build/eco/src
HANDOFF_SOURCES     = $(foreach file,$(wildcard rtl/*.v) $(wildcard model/*.py) tb/urial_eq_tb.sv \
    $(foreach name,vectors_config.hex vectors_input.hex vectors_output.hex,tests/cases/$(name)),$(file)=$(HANDOFF_SOURCE_DIR)/$(file))

# Runs of the delayed set, whose summaries go with the SDF files
HANDOFF_GLS_RUNS := workload one_channel idle latency backpressure registers resets bist whole_segments vectors \
    random range scan_shift scan_capture

# Reports of the project's scripts on this build
HANDOFF_REPORTS := $(foreach run,workload one_channel idle,reports/power_$(run).txt=$(CHECK_BUILD)/power/$(run)_report.txt) \
    reports/ir.txt=$(CHECK_BUILD)/ir/report.txt \
    reports/bist.txt=$(CHECK_BUILD)/bist/report.txt \
    reports/bist.log=$(CHECK_BUILD)/bist/bist.log \
    reports/scan_chains.txt=$(CHECK_BUILD)/scan/chains.txt \
    reports/scan_shift.log=$(CHECK_BUILD)/scan/scan_shift.log \
    reports/scan_capture.txt=$(CHECK_BUILD)/capture/report.txt \
    reports/scan_capture.log=$(CHECK_BUILD)/capture/scan_capture.log \
    reports/handoff_sdc.txt=$(CHECK_BUILD)/handoff_sdc/report.txt \
    test/urial_eq_chain_order.txt=$(CHECK_BUILD)/capture/chain_order.txt \
    test/urial_eq_masked_flops.txt=$(CHECK_BUILD)/capture/masked_flops.txt \
    eq_channel/signoff_report.json=$(CHANNEL_SIGNOFF_OUT)/report.json \
    urial_eq/signoff_report.json=$(TOP_SIGNOFF_OUT)/report.json \
    $(foreach corner,slow fast,delays/urial_eq_$(corner).sdf=$(CHECK_BUILD)/gls/$(corner)/urial_eq_$(corner).sdf) \
    reports/gls_summary.txt=$(CHECK_BUILD)/gls/summary.txt \
    $(foreach corner,slow fast,$(foreach run,$(HANDOFF_GLS_RUNS), \
        reports/gls/$(corner)_$(run).txt=$(CHECK_BUILD)/gls/$(corner)/$(run)/summary.txt))

# Tables written from the views
HANDOFF_TABLES := $(foreach level,eq_channel urial_eq,$(level)/$(level)_pins.txt $(level)/$(level)_latency.txt) \
    urial_eq/urial_eq_feeds.txt constraint_modes.txt test/urial_eq_test_protocol.rst

# Plain constraints of each level, mode and corner, which need no procedure
# file. The reference pin that the committed SDC picks differs between
# corners, so each corner has its own file.
HANDOFF_SDC_MODES   := func shift capture mbist
HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_SDCS        := $(foreach level,eq_channel urial_eq,$(foreach mode,$(HANDOFF_SDC_MODES), \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level)/$(level)_$(mode)_$(corner).sdc)))

# Each corner on the kit's libraries and its own parasitics, the typical
# one on the nominal extraction, and the top with the partition's view
handoff_spef = $(HANDOFF_BUILD_$(1))/$(1)/final/$(1)$(if $(filter typ,$(2)),,_$(2)).spef
handoff_libs = $(call urial_corner_libs,$(2)) $(if $(filter urial_eq,$(1)),$(HANDOFF_VIEWS_eq_channel)/eq_channel_$(2).lib)
handoff_sdc_levels = $(foreach level,eq_channel urial_eq,--level $(level) constraints/$(level).sdc $(HANDOFF_BUILD_$(level))/$(level)/final/$(level).odb \
    $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(level) $(corner) $(call handoff_spef,$(level),$(corner)) \
    $(call handoff_libs,$(level),$(corner)))) $(foreach mode,$(HANDOFF_SDC_MODES),--mode $(mode))

define handoff_tables
-$(PYTHON) scripts/handoff_tables.py pins --lef $(HANDOFF_VIEWS_$(1))/$(1).lef --macro $(1) \
    --out $(HANDOFF)/$(1)/$(1)_pins.txt
-$(PYTHON) scripts/handoff_tables.py latency $(foreach corner,slow typ fast,--lib $(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib) \
    --out $(HANDOFF)/$(1)/$(1)_latency.txt
endef

# The scripts run again here, so that every report comes from the views
# being handed off and none is left from an older build.
# Release 3.2: the ECO top and the 3.0 partition, with the reports of the
# project's scripts on the ECO databases
handoff: gds-eq_channel abstract-eq_channel spef-eq_channel eco-urial_eq
	$(MAKE) --no-print-directory views-urial_eq
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) check-scan check-capture check-power check-ir check-bist
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) handoff-files

# Collection alone, from whatever the build folder holds. A table that
# cannot be written is left out, and the manifest step then fails on it
# along with every other missing file.
.PHONY: handoff-files

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/eq_channel $(HANDOFF)/urial_eq $(HANDOFF)/test
	$(call handoff_tables,eq_channel)
	$(call handoff_tables,urial_eq)
	-$(PYTHON) scripts/handoff_tables.py feeds --config signoff/urial_eq.toml --ir $(TOP_SIGNOFF_OUT)/ir \
	    --report $(TOP_SIGNOFF_OUT)/report.json --volts 1.20 --out $(HANDOFF)/urial_eq/urial_eq_feeds.txt
	-$(PYTHON) scripts/handoff_tables.py modes --sdc constraints/urial_eq.sdc --sdc constraints/eq_channel.sdc \
	    --out $(HANDOFF)/constraint_modes.txt
	-$(PYTHON) scripts/handoff_tables.py protocol --datasheet doc/interface.rst \
	    --out $(HANDOFF)/test/urial_eq_test_protocol.rst
	-$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_FILES=$(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF) \
	    $(foreach pair,$(call handoff_views,eq_channel) $(call handoff_views,urial_eq) $(HANDOFF_REPORTS) \
	        $(HANDOFF_SOURCES),--file $(pair)) \
	    $(foreach table,$(HANDOFF_TABLES) $(HANDOFF_SDCS),--made $(table)) \
	    --signoff eq_channel $(CHANNEL_SIGNOFF_OUT)/report.json $(HANDOFF_BUILD_eq_channel)/eq_channel/final/eq_channel.gds \
	    --signoff urial_eq $(TOP_SIGNOFF_OUT)/report.json $(HANDOFF_BUILD_urial_eq)/urial_eq/final/urial_eq.gds

# --------------------------------------------------------------------------
# Hand-off constraints
# --------------------------------------------------------------------------

.PHONY: handoff-sdc check-handoff-sdc

handoff-sdc:
	$(PYTHON) scripts/handoff_sdc.py --router "$(CHECK_ROUTER)" $(handoff_sdc_levels) \
	    --out $(HANDOFF) --work $(CHECK_BUILD)/handoff_sdc/written

# Every port of both levels timed with the committed SDC and with the
# hand-off SDC in HANDOFF_SDC_FILES, which must be written first
HANDOFF_SDC_FILES ?= $(HANDOFF)

check-handoff-sdc:
	$(PYTHON) scripts/check_handoff_sdc.py --router "$(CHECK_ROUTER)" $(handoff_sdc_levels) \
	    --handoff $(HANDOFF_SDC_FILES) --out $(CHECK_BUILD)/handoff_sdc
