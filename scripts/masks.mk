# ==========================================================================
# masks.mk
# Changed masks, spare table and picture of release 1.3
# ==========================================================================

.PHONY: check-masks check-masks-eq_channel check-masks-urial_eq spare-table-eco picture-eq_channel-eco

# ==========================================================================
# Changed masks
# ==========================================================================

# Each level's release 1.2 GDS against its ECO GDS. Only the layers that
# the ECO routes on may differ, with their pin and label datatypes.
MASKS_LAYER_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_CHANGEABLE ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASKS_OUT        ?= build/eco/masks

MASKS_BEFORE_eq_channel ?= build/eq_channel/final/eq_channel.gds
MASKS_AFTER_eq_channel  ?= build/eco/eq_channel/final/eq_channel.gds
MASKS_BEFORE_urial_eq   ?= build/urial_eq/final/urial_eq.gds
MASKS_AFTER_urial_eq    ?= build/eco/urial_eq/final/urial_eq.gds

# A report left from an earlier run is removed first, so that a run that
# stops leaves none behind.
define masks_rule
check-masks-$(1):
	@mkdir -p $(MASKS_OUT)
	@rm -f $(MASKS_OUT)/$(1).txt
	klayout -b -r scripts/check_masks.py -rd before=$$(MASKS_BEFORE_$(1)) -rd after=$$(MASKS_AFTER_$(1)) \
	    -rd layers=$$(MASKS_LAYER_FILE) -rd changeable="$$(MASKS_CHANGEABLE)" -rd threads=$$(THREADS) \
	    -rd report=$$(MASKS_OUT)/$(1).txt
endef

$(foreach level,eq_channel urial_eq,$(eval $(call masks_rule,$(level))))

# Both levels run, whatever the first gave
check-masks:
	@failed=""; \
	for level in eq_channel urial_eq; do \
	    $(MAKE) --no-print-directory check-masks-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-masks:$$failed"; exit 1; fi; \
	echo "PASS check-masks"

# ==========================================================================
# Spare table of the ECO databases
# ==========================================================================

SPARE_ECO_CHANNEL_DEF ?= build/eco/eq_channel/final/eq_channel.def
SPARE_ECO_TOP_DEF     ?= build/eco/urial_eq/final/urial_eq.def
SPARE_ECO_TOP_LEFS    ?= $(URIAL_CELL_LEF) $(URIAL_SRAM_LEFS) build/eco/eq_channel/abstract/eq_channel.lef

spare-table-eco:
	$(PYTHON) scripts/spare_table.py --channel-def $(SPARE_ECO_CHANNEL_DEF) --top-def $(SPARE_ECO_TOP_DEF) \
	    $(foreach lef,$(sort $(SPARE_CHANNEL_LEFS) $(SPARE_ECO_TOP_LEFS)),--lef $(lef)) \
	    --target spare-table-eco --out $(SPARE_DOC)/spare_cells.rst

# ==========================================================================
# Picture of the partition's ECO
# ==========================================================================

ECO_PICTURE_DEF    ?= build/eco/eq_channel/final/eq_channel.def
ECO_PICTURE_EDITED ?= build/eco/eq_channel/edited_nets.txt
ECO_PICTURE_OUT    ?= doc/eq_channel_eco.png

picture-eq_channel-eco:
	$(PYTHON) scripts/eco_picture.py --def $(ECO_PICTURE_DEF) --edited $(ECO_PICTURE_EDITED) \
	    $(foreach lef,$(SPARE_CHANNEL_LEFS),--lef $(lef)) \
	    --title "EQ_CHANNEL RELEASE 1.3 ECO" --out $(ECO_PICTURE_OUT)
