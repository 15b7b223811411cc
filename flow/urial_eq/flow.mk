# ==========================================================================
# flow.mk
# Layout targets of urial_eq from floorplan to sign-off
# ==========================================================================

include flow/urial_eq/settings.mk

URIAL_FLOW := flow/urial_eq
URIAL_LOGS := $(URIAL_BUILD)/logs
URIAL_VIEWER ?= openroad
URIAL_FINAL := $(URIAL_BUILD)/final

.PHONY: floorplan-urial_eq gpl-urial_eq place-urial_eq cts-urial_eq route-urial_eq final-urial_eq \
    gds-urial_eq signoff-urial_eq check-antenna-urial_eq abstract-eq_channel picture-urial_eq urial-force

floorplan-urial_eq: $(URIAL_BUILD)/1_floorplan.odb
gpl-urial_eq: $(URIAL_BUILD)/4_gpl.odb
place-urial_eq: $(URIAL_BUILD)/5_dpl.odb
cts-urial_eq: $(URIAL_BUILD)/6_cts.odb
route-urial_eq: $(URIAL_BUILD)/7_route.odb
final-urial_eq: $(URIAL_FINAL)/urial_eq.def $(URIAL_FINAL)/urial_eq.spef
gds-urial_eq: $(URIAL_FINAL)/urial_eq.gds
abstract-eq_channel: $(URIAL_ABSTRACT)/eq_channel.lef $(foreach c,$(URIAL_CORNERS),$(URIAL_ABSTRACT)/eq_channel_$(c).lib)

# ==========================================================================
# Content stamps
# ==========================================================================

# A stamp holds the md5 of a stage's files and settings and is rewritten
# only when that changes, so a new date alone never redoes a stage.
define urial_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

URIAL_COMMON_FILES    := $(URIAL_FLOW)/common.tcl $(URIAL_FLOW)/settings.mk $(URIAL_SDC)
URIAL_COMMON_SETTINGS := URIAL_SLOW_LIBS URIAL_RC_SETTINGS URIAL_CASE_PORTS

URIAL_ABSTRACT_SETTINGS  := URIAL_CHANNEL_DB URIAL_CHANNEL_TREE URIAL_RC_SETTINGS CHANNEL_CLOCK CHANNEL_CLOCK_DRIVER CHANNEL_ROOT_GATE
URIAL_FLOORPLAN_SETTINGS := URIAL_TECH_LEF URIAL_CELL_LEF URIAL_SRAM_LEFS URIAL_TRACK_PITCH_X \
    URIAL_TRACK_PITCH_Y URIAL_PLACE_SITE URIAL_DIE_MARGIN URIAL_CHANNEL_GAP URIAL_BAND_HEIGHT \
    URIAL_ROW_CLEARANCE URIAL_BUFFER_MASTER URIAL_BUFFER_OWNER URIAL_BUFFER_HALO URIAL_FENCE_HEIGHT \
    URIAL_FENCE_CELLS URIAL_GRID_X URIAL_GRID_Y URIAL_PIN_LAYER_VER URIAL_PIN_LAYER_HOR URIAL_PIN_GROUPS \
    $(foreach g,$(URIAL_PIN_GROUPS),URIAL_PINS_$(g) URIAL_PIN_SIDE_$(g) URIAL_PIN_SPAN_$(g))
URIAL_SCAN_SETTINGS  := URIAL_SCAN_ENABLE URIAL_SCAN_IN URIAL_SCAN_OUT URIAL_SCAN_FLOP_MAP \
    URIAL_CLOCK_GATE URIAL_SYNC_FIRST URIAL_SCAN_CHAINS URIAL_CHANNEL_CHAINS URIAL_SCAN_STRIP
URIAL_PDN_SETTINGS   := URIAL_RAIL_WIDTH URIAL_M5_WIDTH URIAL_M5_PITCH URIAL_M5_OFFSET \
    URIAL_TM1_WIDTH URIAL_TM1_SPACING URIAL_TM1_PER_CHANNEL URIAL_RAIL_VIA_COLUMNS URIAL_TM2_WIDTH URIAL_TM2_PITCH \
    URIAL_TM2_OFFSET URIAL_BUFFER_M5_PITCH URIAL_FEED_POINTS URIAL_CHANNEL_TM1_WIDTH
URIAL_PLACE_SETTINGS := URIAL_MIN_LAYER URIAL_MAX_LAYER URIAL_PLACE_DENSITY URIAL_PLACE_SEED \
    URIAL_REPORT_PATHS URIAL_PARTITION_RESETS URIAL_RESET_BUFFER URIAL_SPARE_UNITS URIAL_SPARE_EVEN \
    URIAL_SPARE_BAND_CLEARANCE $(SPARE_SETTINGS)
URIAL_CTS_SETTINGS   := URIAL_FAST_LIBS URIAL_CHANNEL_FAST_LIB URIAL_DONT_USE URIAL_CTS_CLUSTER_SIZE \
    URIAL_CTS_BUFFERS URIAL_CTS_ROOT_BUFFER URIAL_CTS_LEAF_BUFFER URIAL_CTS_BRANCH_BUFFER \
    URIAL_CTS_TREE_PATTERN URIAL_CTS_MAX_SKEW URIAL_SRAM_CLOCK_PINS URIAL_CLOCK URIAL_BALANCE_CELLS URIAL_BALANCE_TRIES URIAL_BALANCE_REACH URIAL_PARTITION_CLOCK_DRIVER URIAL_LATE_DERATE URIAL_EARLY_DERATE URIAL_SRAM_LEAD URIAL_BRANCH_REACH URIAL_BRANCH_TRIES URIAL_BRANCH_TOLERANCE \
    URIAL_SRAM_HOLD_UNCERTAINTY URIAL_SETUP_MARGIN URIAL_SLEW_MARGIN URIAL_HOLD_MARGIN URIAL_DIODE
URIAL_ROUTE_SETTINGS := URIAL_SLEW_MARGIN URIAL_ROUTE_ADJUSTMENTS URIAL_KEEPOUT_LAYERS URIAL_PIN_EDGE URIAL_ROUTE_SETUP_LIMIT \
    URIAL_ROUTE_ITERATIONS URIAL_ANTENNA_MARGIN URIAL_GRT_ANTENNA_MARGIN
URIAL_ECO_SETTINGS   := URIAL_ECO_SETUP_MARGIN URIAL_ECO_HOLD_MARGIN URIAL_ECO_SLEW_MARGIN URIAL_RC_RULES \
    URIAL_CUT_RESISTANCES
URIAL_FINAL_SETTINGS := URIAL_FILL_CELLS

$(URIAL_ABSTRACT)/abstract.md5: urial-force | $(URIAL_CHANNEL_DB)
	$(if $(URIAL_CHANNEL_DB),,$(error no partition database among $(URIAL_CHANNEL_STAGES)))
	$(call urial_stamp,$(URIAL_CHANNEL_DB) $(URIAL_CHANNEL_SDC) $(URIAL_FLOW)/abstract.tcl scripts/clock_mean.tcl,$(URIAL_ABSTRACT_SETTINGS))

$(URIAL_BUILD)/1_floorplan.md5: urial-force $(URIAL_CHANNEL_LEF) | $(URIAL_NETLIST)
	$(call urial_stamp,$(URIAL_NETLIST) $(URIAL_CHANNEL_LEF) $(URIAL_CHANNEL_LIB) $(URIAL_COMMON_FILES) \
	    $(URIAL_FLOW)/floorplan.tcl,$(URIAL_COMMON_SETTINGS) $(URIAL_FLOORPLAN_SETTINGS))

$(URIAL_BUILD)/2_scan.md5: urial-force $(URIAL_BUILD)/1_floorplan.odb
	$(call urial_stamp,$(URIAL_BUILD)/1_floorplan.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/scan_swap.tcl,$(URIAL_SCAN_SETTINGS))

$(URIAL_BUILD)/3_pdn.md5: urial-force $(URIAL_BUILD)/2_scan.odb
	$(call urial_stamp,$(URIAL_BUILD)/2_scan.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/pdn.tcl,$(URIAL_PDN_SETTINGS))

$(URIAL_BUILD)/4_gpl.md5: urial-force $(URIAL_BUILD)/3_pdn.odb
	$(call urial_stamp,$(URIAL_BUILD)/3_pdn.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/place_global.tcl \
	    $(URIAL_FLOW)/scan_stitch.tcl,$(URIAL_SCAN_SETTINGS) $(URIAL_PLACE_SETTINGS))

$(URIAL_BUILD)/5_dpl.md5: urial-force $(URIAL_BUILD)/4_gpl.odb
	$(call urial_stamp,$(URIAL_BUILD)/4_gpl.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/place_detail.tcl \
	    $(URIAL_FLOW)/check_chains.tcl flow/spares.tcl,$(URIAL_PLACE_SETTINGS))

$(URIAL_BUILD)/6_cts.md5: urial-force $(URIAL_BUILD)/5_dpl.odb
	$(call urial_stamp,$(URIAL_BUILD)/5_dpl.md5 $(URIAL_CHANNEL_FAST_LIB) $(URIAL_CHANNEL_CLOCK_slow) $(URIAL_CHANNEL_CLOCK_fast) \
	    $(URIAL_COMMON_FILES) $(URIAL_FLOW)/cts.tcl $(URIAL_FLOW)/balance.tcl scripts/clock_mean.tcl,$(URIAL_CTS_SETTINGS))

$(URIAL_BUILD)/7_route.md5: urial-force $(URIAL_BUILD)/6_cts.odb
	$(call urial_stamp,$(URIAL_BUILD)/6_cts.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/route.tcl,$(URIAL_ROUTE_SETTINGS))

# Two ECO rounds, each on the one before it, extracted
URIAL_ECO_FROM_8_eco   := 7_route
URIAL_ECO_FROM_8_eco_2 := 8_eco

define urial_eco_stamp
$(URIAL_BUILD)/$(1).md5: urial-force $(URIAL_BUILD)/$(URIAL_ECO_FROM_$(1)).spef \
        $(foreach corner,slow fast,$(URIAL_BUILD)/$(URIAL_ECO_FROM_$(1))_$(corner).spef)
	$$(call urial_stamp,$(URIAL_BUILD)/$(URIAL_ECO_FROM_$(1)).md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/eco.tcl \
	    $(URIAL_FLOW)/extract.tcl $(URIAL_FLOW)/extract_corner.tcl $(URIAL_FLOW)/lead.tcl $(URIAL_FLOW)/balance.tcl scripts/clock_mean.tcl \
	    $(URIAL_CHANNEL_CLOCK_slow) $(URIAL_CHANNEL_CLOCK_fast),$(URIAL_ECO_SETTINGS) \
	    $(URIAL_ROUTE_SETTINGS) CHANNEL_CAP_SCALE_slow CHANNEL_CAP_SCALE_fast CHANNEL_SRAM_LEAD_MIN CHANNEL_SRAM_LEAD_MAX URIAL_SRAM_AIM_MIN URIAL_SRAM_AIM_MAX URIAL_SRAM_TRIM_GUARD URIAL_CORE_INPUTS URIAL_ECO_INPUT_HOLD_MARGIN \
	    URIAL_BRANCH_TRIM_CELLS URIAL_OUTPUT_SHRINK URIAL_OUTPUT_HOLD_KEEP URIAL_CLOCK URIAL_BALANCE_CELLS URIAL_LATE_DERATE URIAL_EARLY_DERATE URIAL_GRT_ANTENNA_MARGIN)

$(URIAL_BUILD)/$(1).odb: $(URIAL_BUILD)/$(1).md5
	@mkdir -p $(URIAL_LOGS)
	URIAL_ECO_FROM=$(URIAL_ECO_FROM_$(1)) URIAL_ECO_TO=$(1) \
	    $(PNR) -threads $(URIAL_ROUTE_THREADS) -no_splash -exit -log $(URIAL_LOGS)/$(1).log $(URIAL_FLOW)/eco.tcl \
	    > /dev/null 2>&1 || { tail -30 $(URIAL_LOGS)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1): no checkpoint written"; exit 1; }
endef

$(foreach stage,8_eco 8_eco_2,$(eval $(call urial_eco_stamp,$(stage))))

# The ECO times each corner on the routed DEF extracted as sign-off does,
# every capacitance scaled from the nominal rules. On the nominal wires a
# merge path that kept 0.26 ns missed by 0.006 ns at sign-off.
define urial_route_corner
$(URIAL_BUILD)/$(2)_$(1).spef: $(URIAL_BUILD)/$(2).odb $(URIAL_FLOW)/extract_corner.tcl
	URIAL_EXTRACT_DEF=$(URIAL_BUILD)/$(2).def URIAL_EXTRACT_SPEF=$$@ URIAL_CAP_SCALE=$(CHANNEL_CAP_SCALE_$(1)) \
	    $(CHANNEL_EXTRACT_TOOL) -threads $(CHANNEL_EXTRACT_THREADS) -no_splash -exit $(URIAL_FLOW)/extract_corner.tcl \
	    > $(URIAL_LOGS)/extract_$(2)_$(1).log 2>&1 || { tail -20 $(URIAL_LOGS)/extract_$(2)_$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "extract $(2) $(1): no SPEF written"; exit 1; }
endef

$(foreach stage,7_route 8_eco,$(foreach corner,slow fast,$(eval $(call urial_route_corner,$(corner),$(stage)))))

$(URIAL_FINAL)/final.md5: urial-force $(URIAL_BUILD)/8_eco_2.odb
	$(call urial_stamp,$(URIAL_BUILD)/8_eco_2.md5 $(URIAL_COMMON_FILES) $(URIAL_FLOW)/final.tcl,$(URIAL_FINAL_SETTINGS))

urial-force:

# ==========================================================================
# Partition views
# ==========================================================================

# Each corner is written in a session of its own: with several corners
# loaded, every view would take the slow corner's clock-to-output.
define urial_abstract
$(URIAL_ABSTRACT)/eq_channel_$(1).lib: $(URIAL_ABSTRACT)/abstract.md5
	@mkdir -p $(URIAL_LOGS)
	URIAL_ABSTRACT_CORNER=$(1) URIAL_ABSTRACT_LIBS="$(call urial_corner_libs,$(1))" \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(URIAL_LOGS)/abstract_$(1).log \
	    $(URIAL_FLOW)/abstract.tcl > /dev/null 2>&1 || { tail -30 $(URIAL_LOGS)/abstract_$(1).log; exit 1; }
	@test -s $$@ || { echo "abstract $(1): no view written"; exit 1; }
endef

$(foreach c,$(URIAL_CORNERS),$(eval $(call urial_abstract,$(c))))

# The LEF waits for every corner, so that no view is left from an older
# partition database.
$(URIAL_ABSTRACT)/eq_channel.lef: $(foreach c,$(URIAL_CORNERS),$(URIAL_ABSTRACT)/eq_channel_$(c).lib)
	@test -s $@ || { echo "abstract: no LEF written"; exit 1; }

# ==========================================================================
# Stages
# ==========================================================================

define urial_stage
$(URIAL_BUILD)/$(1).odb: $(URIAL_BUILD)/$(1).md5
	@mkdir -p $(URIAL_LOGS)
	$(PNR) -threads $(or $(3),$(THREADS)) -no_splash -exit -log $(URIAL_LOGS)/$(1).log $(URIAL_FLOW)/$(2).tcl \
	    > /dev/null 2>&1 || { tail -30 $(URIAL_LOGS)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1): no checkpoint written"; exit 1; }
endef

$(eval $(call urial_stage,1_floorplan,floorplan))
$(eval $(call urial_stage,2_scan,scan_swap))
$(eval $(call urial_stage,3_pdn,pdn))
$(eval $(call urial_stage,4_gpl,place_global))
$(eval $(call urial_stage,5_dpl,place_detail))
$(eval $(call urial_stage,6_cts,cts))
$(eval $(call urial_stage,7_route,route,$(URIAL_ROUTE_THREADS)))

# Extraction writes no database, so each routed database gets its own
# parasitics from a session of its own.
define urial_extract
$(2:.odb=.spef): $(2) $(URIAL_FLOW)/extract.tcl $(URIAL_FLOW)/settings.mk
	URIAL_EXTRACT_STAGE=$(1) URIAL_EXTRACT_DB=$(2) URIAL_EXTRACT_SPEF=$$@ \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(URIAL_LOGS)/extract_$(1).log \
	    $(URIAL_FLOW)/extract.tcl > /dev/null 2>&1 || { tail -30 $(URIAL_LOGS)/extract_$(1).log; exit 1; }
endef

$(eval $(call urial_extract,7_route,$(URIAL_BUILD)/7_route.odb))
$(eval $(call urial_extract,8_eco,$(URIAL_BUILD)/8_eco.odb))
$(eval $(call urial_extract,final,$(URIAL_FINAL)/urial_eq.odb))

$(URIAL_FINAL)/urial_eq.odb: $(URIAL_FINAL)/final.md5
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(URIAL_LOGS)/final.log $(URIAL_FLOW)/final.tcl \
	    > /dev/null 2>&1 || { tail -30 $(URIAL_LOGS)/final.log; exit 1; }
	@test -s $@ || { echo "final: no database written"; exit 1; }

$(URIAL_FINAL)/urial_eq.def: $(URIAL_FINAL)/urial_eq.odb

# ==========================================================================
# GDS
# ==========================================================================

# The partition's GDS is not a prerequisite, since its own rule must not
# run from here. Its content enters the stamp instead.
$(URIAL_FINAL)/urial_eq.gds.md5: urial-force $(URIAL_FINAL)/urial_eq.def
	$(call urial_stamp,$(URIAL_FINAL)/urial_eq.def $(wildcard $(URIAL_CHANNEL_GDS)) $(URIAL_FLOW)/gds.py,URIAL_LAYER_MAP \
	    URIAL_CELL_GDS URIAL_SRAM_GDS URIAL_CHANNEL_LEF URIAL_CHANNEL_GDS)

$(URIAL_FINAL)/urial_eq.gds: $(URIAL_FINAL)/urial_eq.gds.md5
	@test -s $(URIAL_CHANNEL_GDS) || { echo "no partition GDS at $(URIAL_CHANNEL_GDS)"; exit 1; }
	klayout -zz -rd def_file=$(URIAL_FINAL)/urial_eq.def -rd out=$@ -rd layer_map=$(URIAL_LAYER_MAP) \
	    -rd lefs="$(URIAL_TECH_LEF) $(URIAL_CELL_LEF) $(URIAL_SRAM_LEFS) $(URIAL_CHANNEL_LEF)" \
	    -rd kit_gds="$(URIAL_CELL_GDS) $(URIAL_SRAM_GDS)" -rd blocks="$(URIAL_CHANNEL_GDS)" \
	    -r $(URIAL_FLOW)/gds.py > $(URIAL_LOGS)/gds.log 2>&1 || { tail -20 $(URIAL_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(URIAL_LOGS)/gds.log

# ==========================================================================
# Sign-off
# ==========================================================================

# One whole sign-off runs at a time, and the levels check needs the
# partition's run on its present GDS, so this waits for that run.
signoff-urial_eq: $(URIAL_FINAL)/urial_eq.gds $(URIAL_FINAL)/urial_eq.spef
	@for minute in $$(seq $(URIAL_SIGNOFF_WAIT)); do \
	    if [ -f $(URIAL_CHANNEL_REPORT) ] && [ ! $(URIAL_CHANNEL_REPORT) -ot $(URIAL_CHANNEL_GDS) ]; then break; fi; \
	    sleep 60; \
	done
	@test -f $(URIAL_CHANNEL_REPORT) && test ! $(URIAL_CHANNEL_REPORT) -ot $(URIAL_CHANNEL_GDS) \
	    || { echo "no partition sign-off on its present GDS"; exit 1; }
	signoff run signoff/urial_eq.toml --out build/signoff_urial_eq $(SIGNOFF_ARGS)

# ==========================================================================
# Stricter antenna check
# ==========================================================================

# The stricter deck is written from the kit's own into the build folder and
# never kept in the project. A report left from an earlier run is removed
# first, so that a deck that stops leaves none to be judged.
URIAL_ANTENNA_DECK := $(URIAL_BUILD)/antenna_strict.drc
# Gates are marked from half the metal rule up, so that the worst ratio is
# known when the check passes.
URIAL_ANTENNA_MARKED ?= 100

$(URIAL_ANTENNA_DECK): $(URIAL_KIT_DECKS)/antenna.drc $(URIAL_FLOW)/antenna.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(URIAL_FLOW)/antenna.py deck $< $@

check-antenna-urial_eq: $(URIAL_ANTENNA_DECK) $(URIAL_ANTENNA_GDS)
	@mkdir -p $(URIAL_ANTENNA_OUT)
	@rm -f $(URIAL_ANTENNA_OUT)/urial_eq.lyrdb $(URIAL_ANTENNA_OUT)/verdict.txt
	klayout -b -r $(URIAL_ANTENNA_DECK) -rd input=$(abspath $(URIAL_ANTENNA_GDS)) -rd topcell=urial_eq \
	    -rd report=$(abspath $(URIAL_ANTENNA_OUT))/urial_eq.lyrdb -rd report_ratio=$(URIAL_ANTENNA_MARKED) \
	    -rd threads=$(THREADS) \
	    > $(URIAL_ANTENNA_OUT)/deck.log 2>&1 || { tail -20 $(URIAL_ANTENNA_OUT)/deck.log; echo "FAIL antenna: the deck stopped"; exit 1; }
	@$(PYTHON) $(URIAL_FLOW)/antenna.py judge $(URIAL_ANTENNA_OUT)/urial_eq.lyrdb \
	    --rules $(URIAL_KIT_DECKS)/sg13g2_tech_default.json --limit $(URIAL_ANTENNA_LIMIT) \
	    > $(URIAL_ANTENNA_OUT)/verdict.txt; status=$$?; cat $(URIAL_ANTENNA_OUT)/verdict.txt; exit $$status

# ==========================================================================
# Picture
# ==========================================================================

picture-urial_eq: doc/urial_eq_placement.png doc/urial_eq_layout.png

doc/urial_eq_placement.png: $(URIAL_BUILD)/5_dpl.odb $(URIAL_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen URIAL_PICTURE_DEF=$(URIAL_BUILD)/5_dpl.def URIAL_PICTURE=$@ \
	    $(URIAL_VIEWER) -threads $(THREADS) -no_splash -exit $(URIAL_FLOW)/picture.tcl \
	    > $(URIAL_LOGS)/picture.log 2>&1 || { tail -20 $(URIAL_LOGS)/picture.log; exit 1; }

doc/urial_eq_layout.png: $(URIAL_FINAL)/urial_eq.def $(URIAL_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen URIAL_PICTURE_DEF=$< URIAL_PICTURE=$@ \
	    $(URIAL_VIEWER) -threads $(THREADS) -no_splash -exit $(URIAL_FLOW)/picture.tcl \
	    > $(URIAL_LOGS)/picture_layout.log 2>&1 || { tail -20 $(URIAL_LOGS)/picture_layout.log; exit 1; }
