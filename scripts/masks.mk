# ==========================================================================
# masks.mk
# Changed masks, spare table and picture of an ECO
# ==========================================================================

.PHONY: check-masks spare-table-eco picture-eq_channel-eco picture-urial_eq-eco

# ==========================================================================
# Changed masks
# ==========================================================================

# A level's GDS before and after a metal-only ECO, both given on the command
# line. Only the layers that the ECO routes on may differ, with their pin
# and label datatypes.
MASKS_BEFORE     ?=
MASKS_AFTER      ?=
MASKS_LAYER_FILE ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_CHANGEABLE ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASKS_REPORT     ?= build/eco/masks/$(basename $(notdir $(MASKS_AFTER))).txt

# A report left from an earlier run is removed first, so that a run that
# stops leaves none behind.
check-masks:
	@test -n "$(MASKS_BEFORE)" && test -n "$(MASKS_AFTER)" \
	    || { echo "FAIL masks: give MASKS_BEFORE and MASKS_AFTER"; exit 1; }
	@mkdir -p $(dir $(MASKS_REPORT))
	@rm -f $(MASKS_REPORT)
	klayout -b -r scripts/check_masks.py -rd before=$(MASKS_BEFORE) -rd after=$(MASKS_AFTER) \
	    -rd layers=$(MASKS_LAYER_FILE) -rd changeable="$(MASKS_CHANGEABLE)" -rd threads=$(THREADS) \
	    -rd report=$(MASKS_REPORT)

# ==========================================================================
# Spare table of the ECO databases
# ==========================================================================

# The partition's own ECO database only when it has a patch
SPARE_ECO_CHANNEL_DEF ?= $(if $(ECO_PATCH_eq_channel),build/eco/eq_channel/final/eq_channel.def,build/eq_channel/final/eq_channel.def)
SPARE_ECO_TOP_DEF     ?= build/eco/urial_eq/final/urial_eq.def
SPARE_ECO_TOP_LEFS    ?= $(URIAL_CELL_LEF) $(URIAL_SRAM_LEFS) $(ECO_TOP_CHANNEL_VIEWS)/eq_channel.lef

spare-table-eco:
	$(PYTHON) scripts/spare_table.py --channel-def $(SPARE_ECO_CHANNEL_DEF) --top-def $(SPARE_ECO_TOP_DEF) \
	    $(foreach lef,$(sort $(SPARE_CHANNEL_LEFS) $(SPARE_ECO_TOP_LEFS)),--lef $(lef)) \
	    --target spare-table-eco --out $(SPARE_DOC)/spare_cells.rst

# ==========================================================================
# Picture of the partition's ECO
# ==========================================================================

ECO_PICTURE_DEF    ?= build/eco/eq_channel/final/eq_channel.def
ECO_PICTURE_EDITED ?= build/eco/eq_channel/edited_nets.txt
ECO_PICTURE_TITLE  ?= EQ_CHANNEL ECO
ECO_PICTURE_OUT    ?= build/eco/eq_channel_eco.png

picture-eq_channel-eco:
	$(PYTHON) scripts/eco_picture.py --def $(ECO_PICTURE_DEF) --edited $(ECO_PICTURE_EDITED) \
	    $(foreach lef,$(SPARE_CHANNEL_LEFS),--lef $(lef)) \
	    --title "$(ECO_PICTURE_TITLE)" --out $(ECO_PICTURE_OUT)

# The top's ECO, drawn the same way
TOP_ECO_PICTURE_OUT ?= build/eco/urial_eq_eco.png

picture-urial_eq-eco:
	$(PYTHON) scripts/eco_picture.py --def build/eco/urial_eq/final/urial_eq.def \
	    --edited build/eco/urial_eq/edited_nets.txt $(foreach lef,$(SPARE_TOP_LEFS),--lef $(lef)) \
	    --title "URIAL_EQ RELEASE 3.2 ECO" --out $(TOP_ECO_PICTURE_OUT)
