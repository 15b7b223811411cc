# ==========================================================================
# flow.mk
# Layout targets of eq_channel through detailed placement
# ==========================================================================

include flow/eq_channel/settings.mk

EQ_CHANNEL_FLOW := flow/eq_channel
EQ_CHANNEL_LOGS := $(EQ_CHANNEL_BUILD)/logs
CHANNEL_FINAL   := $(EQ_CHANNEL_BUILD)/final
CHANNEL_VIEWER          ?= openroad

.PHONY: floorplan-eq_channel gpl-eq_channel place-eq_channel cts-eq_channel grt-eq_channel route-eq_channel final-eq_channel gds-eq_channel \
        spef-eq_channel abstract-eq_channel signoff-eq_channel picture-eq_channel \
        check-eq_channel check-floorplan-eq_channel check-lead-eq_channel FORCE

floorplan-eq_channel: $(EQ_CHANNEL_BUILD)/1_floorplan.odb
gpl-eq_channel: $(EQ_CHANNEL_BUILD)/4_gpl.odb
place-eq_channel: $(EQ_CHANNEL_BUILD)/5_dpl.odb
cts-eq_channel: $(EQ_CHANNEL_BUILD)/6_cts.odb
grt-eq_channel: $(EQ_CHANNEL_BUILD)/7_grt.odb
route-eq_channel: $(EQ_CHANNEL_BUILD)/8_route.odb
final-eq_channel: $(CHANNEL_FINAL)/eq_channel.def
gds-eq_channel: $(CHANNEL_FINAL)/eq_channel.gds
spef-eq_channel: $(foreach corner,$(CHANNEL_RC_CORNERS),$(CHANNEL_FINAL)/eq_channel_$(corner).spef)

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

# Settings count by value in each stage's own list, so an edit of
# settings.mk redoes only the stages whose values changed.
CHANNEL_COMMON_FILES    := $(EQ_CHANNEL_FLOW)/common.tcl $(CHANNEL_SDC_FILE)
CHANNEL_COMMON_SETTINGS := CHANNEL_TECH_LEF CHANNEL_CELL_LEF CHANNEL_MACRO_LEFS CHANNEL_SLOW_LIBS CHANNEL_RC_SETTINGS CHANNEL_VIA_RESISTANCE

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
    CHANNEL_SRAM_LEAD_MAX CHANNEL_PORT_BUFFER CHANNEL_SETUP_MARGIN CHANNEL_HOLD_MARGIN CHANNEL_CLOCK CHANNEL_ENABLE_DELAY_CELLS
CHANNEL_GRT_SETTINGS   := CHANNEL_MIN_ROUTING_LAYER CHANNEL_MAX_ROUTING_LAYER CHANNEL_MIN_CLOCK_LAYER CHANNEL_LAYER_ADJUSTMENTS \
    CHANNEL_PIN_STRIP CHANNEL_PIN_STRIP_CUT \
    CHANNEL_ROUTED_SETUP_MARGIN CHANNEL_HOLD_MARGIN CHANNEL_DIODE_CELL CHANNEL_ANTENNA_MARGIN \
    CHANNEL_ROUTE_SETUP_FLOOR
CHANNEL_ROUTE_SETTINGS := CHANNEL_MIN_ROUTING_LAYER CHANNEL_MAX_ROUTING_LAYER CHANNEL_MIN_CLOCK_LAYER CHANNEL_FILL_CELLS CHANNEL_DIODE_CELL CHANNEL_ANTENNA_MARGIN CHANNEL_ANTENNA_ROUNDS
CHANNEL_ECO_SETTINGS   := CHANNEL_RC_RULES CHANNEL_EXTRACT_TOOL CHANNEL_ECO_ROUNDS CHANNEL_ECO_HOLD_MARGIN CHANNEL_ECO_SPREAD_ROWS CHANNEL_ECO_SPREAD_ROUNDS CHANNEL_ECO_ROUTE_ITERATIONS \
    CHANNEL_UTILIZATION_TARGET CHANNEL_DOWNSIZE_SLACK CHANNEL_DOWNSIZE_MAX_SLEW CHANNEL_SPARE_GROUPS_MIN CHANNEL_TIE_CELLS CHANNEL_TIE_FANOUT \
    CHANNEL_TIE_REACH CHANNEL_SRAM_CLOCK_PINS CHANNEL_SRAM_AIM_MIN CHANNEL_SRAM_AIM_MAX CHANNEL_SRAM_TRIM_CELLS CHANNEL_SRAM_TRIM_GUARD CHANNEL_SRAM_LEAD_MAX \
    $(CHANNEL_ROUTE_SETTINGS)

$(EQ_CHANNEL_BUILD)/1_floorplan.md5: FORCE | $(CHANNEL_NETLIST)
	$(call content_stamp,$(CHANNEL_NETLIST) $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/floorplan.tcl,$(CHANNEL_COMMON_SETTINGS) $(CHANNEL_FLOORPLAN_SETTINGS))

$(EQ_CHANNEL_BUILD)/2_scan.md5: FORCE $(EQ_CHANNEL_BUILD)/1_floorplan.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/1_floorplan.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/scan_swap.tcl,$(CHANNEL_SCAN_SETTINGS))

$(EQ_CHANNEL_BUILD)/3_pdn.md5: FORCE $(EQ_CHANNEL_BUILD)/2_scan.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/2_scan.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/pdn.tcl,$(CHANNEL_PDN_SETTINGS))

$(EQ_CHANNEL_BUILD)/4_gpl.md5: FORCE $(EQ_CHANNEL_BUILD)/3_pdn.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/3_pdn.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/place_global.tcl \
	    $(EQ_CHANNEL_FLOW)/scan_stitch.tcl flow/spares.tcl,$(CHANNEL_SCAN_SETTINGS) $(CHANNEL_PLACE_SETTINGS) $(SPARE_SETTINGS) \
	    CHANNEL_SPARE_GROUPS CHANNEL_SPARE_CLOCK_STOP CHANNEL_MACRO_HALO)

$(EQ_CHANNEL_BUILD)/5_dpl.md5: FORCE $(EQ_CHANNEL_BUILD)/4_gpl.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/4_gpl.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/place_detail.tcl,$(CHANNEL_PLACE_SETTINGS))

$(EQ_CHANNEL_BUILD)/6_cts.md5: FORCE $(EQ_CHANNEL_BUILD)/5_dpl.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/5_dpl.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/cts.tcl scripts/clock_mean.tcl,$(CHANNEL_CTS_SETTINGS))

$(EQ_CHANNEL_BUILD)/7_grt.md5: FORCE $(EQ_CHANNEL_BUILD)/6_cts.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/6_cts.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/global_route.tcl,$(CHANNEL_GRT_SETTINGS))

$(EQ_CHANNEL_BUILD)/8_route.md5: FORCE $(EQ_CHANNEL_BUILD)/7_grt.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/7_grt.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/route.tcl,$(CHANNEL_ROUTE_SETTINGS))

$(EQ_CHANNEL_BUILD)/9_eco.md5: FORCE $(EQ_CHANNEL_BUILD)/8_route.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/8_route.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/eco.tcl \
	    $(EQ_CHANNEL_FLOW)/extract.tcl,$(CHANNEL_ECO_SETTINGS))

$(EQ_CHANNEL_BUILD)/9_markers.md5: FORCE $(EQ_CHANNEL_BUILD)/9_eco.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/9_eco.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/markers.tcl,CHANNEL_ECO_ROUTE_ITERATIONS)

$(EQ_CHANNEL_BUILD)/final.md5: FORCE $(EQ_CHANNEL_BUILD)/9_markers.odb
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/9_markers.md5 $(CHANNEL_COMMON_FILES) $(EQ_CHANNEL_FLOW)/final.tcl \
	    $(EQ_CHANNEL_FLOW)/extract.tcl,CHANNEL_RC_RULES CHANNEL_EXTRACT_TOOL)

FORCE:

# ==========================================================================
# Stages
# ==========================================================================

# The third argument pins another thread count for a stage.
define layout_stage
$(EQ_CHANNEL_BUILD)/$(1).odb: $(EQ_CHANNEL_BUILD)/$(1).md5
	@mkdir -p $(EQ_CHANNEL_LOGS)
	$(PNR) -threads $(or $(3),$(THREADS)) -no_splash -exit -log $(EQ_CHANNEL_LOGS)/$(1).log $(EQ_CHANNEL_FLOW)/$(2).tcl \
	    > /dev/null 2>&1 || { tail -30 $(EQ_CHANNEL_LOGS)/$(1).log; exit 1; }
	@test -s $$@ || { echo "$(1): no checkpoint written"; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,floorplan))
$(eval $(call layout_stage,2_scan,scan_swap))
$(eval $(call layout_stage,3_pdn,pdn))
$(eval $(call layout_stage,4_gpl,place_global))
$(eval $(call layout_stage,5_dpl,place_detail))
$(eval $(call layout_stage,6_cts,cts))
$(eval $(call layout_stage,7_grt,global_route))
$(eval $(call layout_stage,8_route,route,$(CHANNEL_ROUTE_THREADS)))
$(eval $(call layout_stage,9_eco,eco,$(CHANNEL_ROUTE_THREADS)))
$(eval $(call layout_stage,9_markers,markers,$(CHANNEL_ROUTE_THREADS)))

# The final stage writes its files under final/ and no checkpoint of its own.
$(CHANNEL_FINAL)/eq_channel.def: $(EQ_CHANNEL_BUILD)/final.md5
	@mkdir -p $(EQ_CHANNEL_LOGS)
	$(PNR) -threads $(THREADS) -no_splash -exit -log $(EQ_CHANNEL_LOGS)/final.log $(EQ_CHANNEL_FLOW)/final.tcl \
	    > /dev/null 2>&1 || { tail -30 $(EQ_CHANNEL_LOGS)/final.log; exit 1; }
	@test -s $@ || { echo "final: no DEF written"; exit 1; }

# ==========================================================================
# GDS
# ==========================================================================

$(CHANNEL_FINAL)/eq_channel.gds: $(CHANNEL_FINAL)/eq_channel.def $(EQ_CHANNEL_FLOW)/gds.py
	$(CHANNEL_GDS_TOOL) -zz -r $(EQ_CHANNEL_FLOW)/gds.py -rd def_file=$< -rd gds_out=$@ \
	    -rd tech_file=$(CHANNEL_KLAYOUT_TECH) -rd map_file=$(CHANNEL_GDS_MAP) \
	    -rd lef_files="$(CHANNEL_TECH_LEF) $(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS)" \
	    -rd cell_gds="$(CHANNEL_CELL_GDS) $(CHANNEL_MACRO_GDS)" > $(EQ_CHANNEL_LOGS)/gds.log 2>&1 \
	    || { tail -20 $(EQ_CHANNEL_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(EQ_CHANNEL_LOGS)/gds.log

# ==========================================================================
# Parasitics by corner
# ==========================================================================

# The nominal SPEF of the final stage stays as it is. Each corner is
# extracted again from the final DEF in a session of its own.
$(EQ_CHANNEL_BUILD)/corners.md5: FORCE $(CHANNEL_FINAL)/eq_channel.def
	$(call content_stamp,$(CHANNEL_FINAL)/eq_channel.def $(EQ_CHANNEL_FLOW)/extract_corner.tcl,CHANNEL_TECH_LEF CHANNEL_CELL_LEF \
	    CHANNEL_MACRO_LEFS CHANNEL_RC_RULES CHANNEL_VIA_RESISTANCE CHANNEL_EXTRACT_TOOL $(foreach corner,$(CHANNEL_RC_CORNERS),CHANNEL_CAP_SCALE_$(corner)))

define channel_corner_spef
$(CHANNEL_FINAL)/eq_channel_$(1).spef: $(EQ_CHANNEL_BUILD)/corners.md5
	@mkdir -p $(EQ_CHANNEL_LOGS)
	CHANNEL_EXTRACT_DEF=$(CHANNEL_FINAL)/eq_channel.def CHANNEL_EXTRACT_SPEF=$$@ CHANNEL_CAP_SCALE=$(CHANNEL_CAP_SCALE_$(1)) \
	    $(CHANNEL_EXTRACT_TOOL) -threads $(CHANNEL_EXTRACT_THREADS) -no_splash -exit $(EQ_CHANNEL_FLOW)/extract_corner.tcl \
	    > $(EQ_CHANNEL_LOGS)/extract_$(1).log 2>&1 || { tail -20 $(EQ_CHANNEL_LOGS)/extract_$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "extract $(1): no SPEF written"; exit 1; }
endef

$(foreach corner,$(CHANNEL_RC_CORNERS),$(eval $(call channel_corner_spef,$(corner))))

# ==========================================================================
# Abstract views
# ==========================================================================

# abstract-eq_channel also has the top's prerequisites, which are kept
# until the top reads these views.
export CHANNEL_ABSTRACT      := $(EQ_CHANNEL_BUILD)/abstract
export CHANNEL_ABSTRACT_DB   := $(CHANNEL_FINAL)/eq_channel.odb
CHANNEL_ABSTRACT_CORNERS     := slow typ fast

abstract-eq_channel: $(CHANNEL_ABSTRACT)/READY

# Each corner's view is timed on that corner's wires, the typical one on the
# nominal extraction.
CHANNEL_VIEW_SPEF_slow := $(CHANNEL_FINAL)/eq_channel_slow.spef
CHANNEL_VIEW_SPEF_typ  := $(CHANNEL_FINAL)/eq_channel.spef
CHANNEL_VIEW_SPEF_fast := $(CHANNEL_FINAL)/eq_channel_fast.spef

$(CHANNEL_ABSTRACT)/abstract.md5: FORCE $(CHANNEL_FINAL)/eq_channel.def $(EQ_CHANNEL_BUILD)/corners.md5
	$(call content_stamp,$(EQ_CHANNEL_BUILD)/final.md5 $(EQ_CHANNEL_BUILD)/corners.md5 $(CHANNEL_SDC_FILE) $(EQ_CHANNEL_FLOW)/common.tcl \
	    $(EQ_CHANNEL_FLOW)/abstract.tcl scripts/clock_mean.tcl,CHANNEL_RC_RULES CHANNEL_TYP_LIBS CHANNEL_CLOCK CHANNEL_CLOCK_DRIVER CHANNEL_ROOT_GATE)

define channel_abstract
$(CHANNEL_ABSTRACT)/eq_channel_$(1).lib: $(CHANNEL_ABSTRACT)/abstract.md5 $(CHANNEL_VIEW_SPEF_$(1))
	@mkdir -p $(EQ_CHANNEL_LOGS)
	CHANNEL_ABSTRACT_CORNER=$(1) CHANNEL_ABSTRACT_SPEF=$(CHANNEL_VIEW_SPEF_$(1)) $(PNR) -threads $(THREADS) -no_splash -exit -log $(EQ_CHANNEL_LOGS)/abstract_$(1).log \
	    $(EQ_CHANNEL_FLOW)/abstract.tcl > /dev/null 2>&1 || { tail -30 $(EQ_CHANNEL_LOGS)/abstract_$(1).log; exit 1; }
	@test -s $$@ || { echo "abstract $(1): no view written"; exit 1; }
endef

$(foreach corner,$(CHANNEL_ABSTRACT_CORNERS),$(eval $(call channel_abstract,$(corner))))

# READY carries the date once every view of the final database is there.
$(CHANNEL_ABSTRACT)/READY: $(foreach corner,$(CHANNEL_ABSTRACT_CORNERS),$(CHANNEL_ABSTRACT)/eq_channel_$(corner).lib)
	@test -s $(CHANNEL_ABSTRACT)/eq_channel.lef || { echo "abstract: no LEF written"; exit 1; }
	date -u '+%Y-%m-%d %H:%M UTC' > $@

# ==========================================================================
# Sign-off
# ==========================================================================

CHANNEL_SIGNOFF_OUT ?= build/signoff_eq_channel

signoff-eq_channel: $(CHANNEL_FINAL)/eq_channel.gds
	signoff run signoff/eq_channel.toml --out $(CHANNEL_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# ==========================================================================
# Picture and checks
# ==========================================================================

picture-eq_channel: doc/eq_channel_layout.png

doc/eq_channel_layout.png: $(CHANNEL_FINAL)/eq_channel.def $(EQ_CHANNEL_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen CHANNEL_PICTURE_DEF=$< CHANNEL_PICTURE_FILE=$@ \
	    $(CHANNEL_VIEWER) -threads $(THREADS) -no_splash -exit $(EQ_CHANNEL_FLOW)/picture.tcl \
	    > $(EQ_CHANNEL_LOGS)/picture.log 2>&1 || { tail -20 $(EQ_CHANNEL_LOGS)/picture.log; exit 1; }

# The lead check passes on the given database, extracted at the slow
# corner, and, with the self-test, fails on a copy whose macro clocks hang
# on leaf nets.
CHANNEL_LEAD_DB        ?= $(CHANNEL_FINAL)/eq_channel.odb
CHANNEL_LEAD_SELF_TEST ?= 1

check-lead-eq_channel: $(CHANNEL_LEAD_DB)
	@mkdir -p $(EQ_CHANNEL_LOGS)
	CHANNEL_LEAD_DB=$(CHANNEL_LEAD_DB) CHANNEL_LEAD_SELF_TEST=$(CHANNEL_LEAD_SELF_TEST) \
	    CHANNEL_CAP_SCALE=$(CHANNEL_CAP_SCALE_slow) \
	    $(PNR) -threads $(THREADS) -no_splash -exit $(EQ_CHANNEL_FLOW)/check_sram_lead.tcl \
	    > $(EQ_CHANNEL_LOGS)/check_lead.log 2>&1; status=$$?; \
	    grep -E "^(macro|u_|PASS|FAIL)" $(EQ_CHANNEL_LOGS)/check_lead.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS: every" $(EQ_CHANNEL_LOGS)/check_lead.log; then \
	        tail -5 $(EQ_CHANNEL_LOGS)/check_lead.log; echo "FAIL: check-lead-eq_channel"; exit 1; fi

CHANNEL_CHECK_DEF  ?= $(EQ_CHANNEL_BUILD)/5_dpl.def
CHANNEL_CHECK_ARGS := --settings $(EQ_CHANNEL_FLOW)/settings.mk --settings flow/spares.mk $(foreach lef,$(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS),--lef $(lef))

check-eq_channel: $(CHANNEL_CHECK_DEF:.def=.odb)
	$(PYTHON) tests/check_floorplan.py --def $(CHANNEL_CHECK_DEF) $(CHANNEL_CHECK_ARGS)

# Global placement, the checks on it, and the checks' own self-test
check-floorplan-eq_channel: gpl-eq_channel
	$(PYTHON) tests/check_floorplan.py --def $(EQ_CHANNEL_BUILD)/4_gpl.def $(CHANNEL_CHECK_ARGS) --global-placement
	$(PYTHON) tests/check_floorplan.py --def $(EQ_CHANNEL_BUILD)/4_gpl.def $(CHANNEL_CHECK_ARGS) --global-placement --self-test
