# ==========================================================================
# final_checks.mk
# Corner parasitics and output buffer lead of the final top
# ==========================================================================

.PHONY: spef-urial_eq check-lead-urial_eq

URIAL_RC_CORNERS := $(CHANNEL_RC_CORNERS)

spef-urial_eq: $(foreach corner,$(URIAL_RC_CORNERS),$(URIAL_FINAL)/urial_eq_$(corner).spef)

# ==========================================================================
# Parasitics by corner
# ==========================================================================

# The top is extracted by the partition's extractor and corner factors,
# which give sign-off's own corner files. The router's extraction of the
# top, behind the nominal SPEF, differs from them by up to 25% on a net.
$(URIAL_BUILD)/corners.md5: urial-force $(URIAL_FINAL)/urial_eq.def
	$(call urial_stamp,$(URIAL_FINAL)/urial_eq.def $(URIAL_CHANNEL_LEF) $(URIAL_FLOW)/extract_corner.tcl,URIAL_TECH_LEF \
	    URIAL_CELL_LEF URIAL_SRAM_LEFS URIAL_CHANNEL_LEF URIAL_RC_RULES URIAL_CUT_RESISTANCES CHANNEL_EXTRACT_TOOL \
	    $(foreach corner,$(URIAL_RC_CORNERS),CHANNEL_CAP_SCALE_$(corner)))

define urial_corner_spef
$(URIAL_FINAL)/urial_eq_$(1).spef: $(URIAL_BUILD)/corners.md5
	@mkdir -p $(URIAL_LOGS)
	URIAL_EXTRACT_DEF=$(URIAL_FINAL)/urial_eq.def URIAL_EXTRACT_SPEF=$$@ URIAL_CAP_SCALE=$(CHANNEL_CAP_SCALE_$(1)) \
	    $(CHANNEL_EXTRACT_TOOL) -threads $(CHANNEL_EXTRACT_THREADS) -no_splash -exit $(URIAL_FLOW)/extract_corner.tcl \
	    > $(URIAL_LOGS)/extract_$(1).log 2>&1 || { tail -20 $(URIAL_LOGS)/extract_$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "extract $(1): no SPEF written"; exit 1; }
endef

$(foreach corner,$(URIAL_RC_CORNERS),$(eval $(call urial_corner_spef,$(corner))))

# ==========================================================================
# Output buffer clock lead
# ==========================================================================

# The lead is read at the slow corner on the slow SPEF, in the partition's
# window. The self-test hangs each buffer's clock on a leaf net, extracts
# that copy alike, and must then fail on both buffers.
URIAL_LEAD_DB        ?= $(URIAL_FINAL)/urial_eq.odb
URIAL_LEAD_SPEF      ?= $(URIAL_FINAL)/urial_eq_slow.spef
URIAL_LEAD_SELF_TEST ?= 1

check-lead-urial_eq: $(URIAL_LEAD_DB) $(URIAL_LEAD_SPEF)
	@mkdir -p $(URIAL_LOGS)
	URIAL_LEAD_DB=$(URIAL_LEAD_DB) URIAL_LEAD_SPEF=$(URIAL_LEAD_SPEF) URIAL_LEAD_SELF_TEST=$(URIAL_LEAD_SELF_TEST) \
	    URIAL_LEAD_MIN=$(CHANNEL_SRAM_LEAD_MIN) URIAL_LEAD_MAX=$(CHANNEL_SRAM_LEAD_MAX) URIAL_LEAD_SCRATCH=$(URIAL_LOGS) \
	    URIAL_LEAD_EXTRACT_TOOL=$(CHANNEL_EXTRACT_TOOL) URIAL_LEAD_EXTRACT_THREADS=$(CHANNEL_EXTRACT_THREADS) \
	    URIAL_CAP_SCALE=$(CHANNEL_CAP_SCALE_slow) \
	    $(PNR) -threads $(THREADS) -no_splash -exit $(URIAL_FLOW)/check_sram_lead.tcl \
	    > $(URIAL_LOGS)/check_lead.log 2>&1; status=$$?; \
	    grep -E "^(buffer|u_|PASS|FAIL)" $(URIAL_LOGS)/check_lead.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PASS: every" $(URIAL_LOGS)/check_lead.log; then \
	        tail -5 $(URIAL_LOGS)/check_lead.log; echo "FAIL: check-lead-urial_eq"; exit 1; fi
