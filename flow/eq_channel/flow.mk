# ==========================================================================
# flow.mk
# Layout targets of eq_channel through detailed placement
# ==========================================================================

include flow/eq_channel/settings.mk

EQ_CHANNEL_FLOW := flow/eq_channel
EQ_CHANNEL_LOGS := $(EQ_CHANNEL_BUILD)/logs
CHANNEL_VIEWER          ?= openroad

.PHONY: floorplan-eq_channel gpl-eq_channel place-eq_channel cts-eq_channel picture-eq_channel \
        check-eq_channel check-floorplan-eq_channel FORCE

floorplan-eq_channel: $(EQ_CHANNEL_BUILD)/1_floorplan.odb
gpl-eq_channel: $(EQ_CHANNEL_BUILD)/4_gpl.odb
place-eq_channel: $(EQ_CHANNEL_BUILD)/5_dpl.odb
cts-eq_channel: $(EQ_CHANNEL_BUILD)/6_cts.odb

# ==========================================================================
# Content stamps
# ==========================================================================

# A stamp holds the md5 of a stage's files and settings and is rewritten
# only when that changes, so dates alone never redo a stage.
define content_stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(1) | cut -d' ' -f1; printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

CHANNEL_COMMON_FILES    := $(EQ_CHANNEL_FLOW)/common.tcl $(EQ_CHANNEL_FLOW)/settings.mk $(CHANNEL_SDC_FILE)
CHANNEL_COMMON_SETTINGS := CHANNEL_TECH_LEF CHANNEL_CELL_LEF CHANNEL_MACRO_LEFS CHANNEL_SLOW_LIBS CHANNEL_RC_SETTINGS

CHANNEL_FLOORPLAN_SETTINGS := CHANNEL_DIE_AREA CHANNEL_CORE_AREA CHANNEL_PLACE_SITE CHANNEL_MACRO_WEST CHANNEL_MACRO_EAST_NORTH CHANNEL_MACRO_EAST_SOUTH \
    CHANNEL_MACRO_HALO CHANNEL_TRACK_PITCH_X CHANNEL_TRACK_PITCH_Y CHANNEL_MIN_ROUTING_LAYER CHANNEL_MAX_ROUTING_LAYER CHANNEL_PIN_LAYER_VER \
    CHANNEL_PIN_LAYER_HOR CHANNEL_PIN_GROUPS CHANNEL_DONT_USE_CELLS \
    $(foreach g,$(CHANNEL_PIN_GROUPS),CHANNEL_PINS_$(g) CHANNEL_PIN_SPAN_$(g))
CHANNEL_SCAN_SETTINGS := CHANNEL_SCAN_CHAINS CHANNEL_SCAN_ENABLE CHANNEL_SCAN_IN CHANNEL_SCAN_OUT CHANNEL_SCAN_FLOP_MAP CHANNEL_SCAN_SYNC_FIRST \
    CHANNEL_SCAN_ROOT_CLOCK CHANNEL_SCAN_STRIP_HEIGHT
CHANNEL_PDN_SETTINGS  := CHANNEL_PDN_PIN_LAYER CHANNEL_PDN_RAIL_WIDTH CHANNEL_PDN_M5_WIDTH CHANNEL_PDN_M5_PITCH CHANNEL_PDN_M5_OFFSET \
    CHANNEL_PDN_TM1_WIDTH CHANNEL_PDN_TM1_PITCH CHANNEL_PDN_TM1_OFFSET
CHANNEL_PLACE_SETTINGS := CHANNEL_PLACE_DENSITY CHANNEL_PLACE_SEED CHANNEL_REPORT_PATHS
CHANNEL_CTS_SETTINGS   := CHANNEL_FAST_LIBS CHANNEL_CORNERS CHANNEL_REPAIR_MODE CHANNEL_ROOT_GATE CHANNEL_CTS_CLUSTER_SIZE \
    CHANNEL_CTS_MAX_SKEW CHANNEL_SRAM_CLOCK_PINS CHANNEL_SRAM_BRANCHES CHANNEL_SRAM_LEAD CHANNEL_SRAM_LEAD_MIN \
    CHANNEL_SRAM_LEAD_MAX CHANNEL_PORT_BUFFER CHANNEL_SETUP_MARGIN CHANNEL_HOLD_MARGIN

$(EQ_CHANNEL_BUILD)/1_floorplan.md5: FORCE | $(CHANNEL_NETLIST)
	$(call content_stamp,$(CHANNEL_NETLIST) $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/floorplan.tcl,$(CHANNEL_COMMON_SETTINGS) $(CHANNEL_FLOORPLAN_SETTINGS))

$(EQ_CHANNEL_BUILD)/2_scan.md5: FORCE $(EQ_CHANNEL_BUILD)/1_floorplan.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/1_floorplan.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/scan_swap.tcl,$(CHANNEL_SCAN_SETTINGS))

$(EQ_CHANNEL_BUILD)/3_pdn.md5: FORCE $(EQ_CHANNEL_BUILD)/2_scan.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/2_scan.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/pdn.tcl,$(CHANNEL_PDN_SETTINGS))

$(EQ_CHANNEL_BUILD)/4_gpl.md5: FORCE $(EQ_CHANNEL_BUILD)/3_pdn.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/3_pdn.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/place_global.tcl \
	    $(EQ_CHANNEL_FLOW)/scan_stitch.tcl,$(CHANNEL_SCAN_SETTINGS) $(CHANNEL_PLACE_SETTINGS))

$(EQ_CHANNEL_BUILD)/5_dpl.md5: FORCE $(EQ_CHANNEL_BUILD)/4_gpl.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/4_gpl.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/place_detail.tcl,$(CHANNEL_PLACE_SETTINGS))

$(EQ_CHANNEL_BUILD)/6_cts.md5: FORCE $(EQ_CHANNEL_BUILD)/5_dpl.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/5_dpl.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/cts.tcl,$(CHANNEL_CTS_SETTINGS))

FORCE:

# ==========================================================================
# Stages
# ==========================================================================

define layout_stage
$(EQ_CHANNEL_BUILD)/$(1).odb: $(EQ_CHANNEL_BUILD)/$(1).md5
	@mkdir -p $(EQ_CHANNEL_LOGS)
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(EQ_CHANNEL_LOGS)/$(1).log $(EQ_CHANNEL_FLOW)/$(2).tcl \
	    > /dev/null 2>&1 || { tail -30 $(EQ_CHANNEL_LOGS)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1): no checkpoint written"; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_scan,scan_swap))
$(eval $(call layout_stage,3_pdn,pdn))
$(eval $(call layout_stage,4_gpl,place_global))
$(eval $(call layout_stage,5_dpl,place_detail))
$(eval $(call layout_stage,6_cts,cts))

# ==========================================================================
# Picture and checks
# ==========================================================================

picture-eq_channel: doc/eq_channel_placement.png

doc/eq_channel_placement.png: $(EQ_CHANNEL_BUILD)/5_dpl.odb $(EQ_CHANNEL_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen CHANNEL_PICTURE_DEF=$(EQ_CHANNEL_BUILD)/5_dpl.def CHANNEL_PICTURE_FILE=$@ \
	    $(CHANNEL_VIEWER) -threads $(THREADS) -no_splash -exit $(EQ_CHANNEL_FLOW)/picture.tcl \
	    > $(EQ_CHANNEL_LOGS)/picture.log 2>&1 || { tail -20 $(EQ_CHANNEL_LOGS)/picture.log; exit 1; }

CHANNEL_CHECK_DEF  ?= $(EQ_CHANNEL_BUILD)/5_dpl.def
CHANNEL_CHECK_ARGS := --settings $(EQ_CHANNEL_FLOW)/settings.mk $(foreach lef,$(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS),--lef $(lef))

check-eq_channel: $(CHANNEL_CHECK_DEF:.def=.odb)
	$(PYTHON) tests/check_floorplan.py --def $(CHANNEL_CHECK_DEF) $(CHANNEL_CHECK_ARGS)

# Global placement, the checks on it, and the checks' own self-test
check-floorplan-eq_channel: gpl-eq_channel
	$(PYTHON) tests/check_floorplan.py --def $(EQ_CHANNEL_BUILD)/4_gpl.def $(CHANNEL_CHECK_ARGS) --global-placement
	$(PYTHON) tests/check_floorplan.py --def $(EQ_CHANNEL_BUILD)/4_gpl.def $(CHANNEL_CHECK_ARGS) --global-placement --self-test
