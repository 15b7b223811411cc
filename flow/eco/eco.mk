# ==========================================================================
# eco.mk
# Metal-only ECO of either level from a patch script
# ==========================================================================

.PHONY: eco-eq_channel eco-urial_eq eco-views-eq_channel eco-views-urial_eq eco-query-eq_channel eco-query-urial_eq \
        eco-masks-eq_channel eco-masks-urial_eq signoff-eco-eq_channel signoff-eco-urial_eq

ECO_BUILD   := build/eco
ECO_CHANNEL := $(ECO_BUILD)/eq_channel
ECO_TOP     := $(ECO_BUILD)/urial_eq
ECO_FLOW    := flow/eco

# Patch script and sign-off configuration of each level, given by the ECO.
# A level without a patch script keeps its start database.
ECO_PATCH_eq_channel   ?=
ECO_PATCH_urial_eq     ?=
ECO_SIGNOFF_eq_channel ?=
ECO_SIGNOFF_urial_eq   ?=

# Prefix of the nets that a patch creates
export ECO_NET_PREFIX ?= eco_

# Layers that the ECO may not change, and the ones that it routes on
export ECO_HELD_eq_channel := Metal5 Via4 TopVia1 TopMetal1
export ECO_HELD_urial_eq   := Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2
export ECO_MIN_LAYER       := Metal1
export ECO_MAX_LAYER       := Metal4
export ECO_ROUTE_SEED      := 0

ECO_LEFS_eq_channel := $(CHANNEL_TECH_LEF) $(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS)
ECO_LEFS_urial_eq   := $(URIAL_TECH_LEF) $(URIAL_CELL_LEF) $(URIAL_SRAM_LEFS) build/eq_channel/abstract/eq_channel.lef

# The databases of the released layout, rebuilt by the layout flows
ECO_START_eq_channel := build/eq_channel/final/eq_channel
ECO_START_urial_eq   := build/urial_eq/final/urial_eq

# The top takes the partition's ECO views and GDS only when the partition
# has a patch of its own.
ECO_TOP_CHANNEL_VIEWS := $(if $(ECO_PATCH_eq_channel),$(ECO_CHANNEL)/abstract,build/eq_channel/abstract)
ECO_TOP_CHANNEL_GDS   := $(if $(ECO_PATCH_eq_channel),$(ECO_CHANNEL)/final/eq_channel.gds,build/eq_channel/final/eq_channel.gds)

# The flows' own rules make GDS, parasitics and views in a second make
# pointed at the ECO folders, which must not read these rules again.
ifeq ($(ECO_INNER),)

eco-eq_channel: $(ECO_CHANNEL)/final/eq_channel.gds eco-views-eq_channel
eco-urial_eq: $(ECO_TOP)/final/urial_eq.gds eco-views-urial_eq

# ==========================================================================
# Held layers of named nets
# ==========================================================================

# ECO_QUERY_NETS names nets, INSTANCE/PIN or REGISTER:PIN, whose layers in
# the start database are listed before a patch is fixed.
ECO_QUERY_NETS ?=

define eco_query
eco-query-$(1): $(ECO_START_$(1)).odb
	@test -n "$$(ECO_QUERY_NETS)" || { echo "eco-query-$(1): no ECO_QUERY_NETS given"; exit 1; }
	@mkdir -p $(ECO_BUILD)/$(1)
	ECO_OUT=$(ECO_BUILD)/$(1) ECO_START_DB=$(ECO_START_$(1)).odb ECO_HELD_LAYERS="$$(ECO_HELD_$(1))" \
	    ECO_QUERY_NETS="$$(ECO_QUERY_NETS)" \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(ECO_BUILD)/$(1)/query.log $(ECO_FLOW)/query.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/query.log; exit 1; }
	@cat $(ECO_BUILD)/$(1)/query.rpt
endef

$(foreach level,eq_channel urial_eq,$(eval $(call eco_query,$(level))))

# ==========================================================================
# Patch, route and splice
# ==========================================================================

# Each step is redone when the content of its inputs changes.
define eco_steps
$(ECO_BUILD)/$(1)/patch.md5: FORCE $(ECO_START_$(1)).def
	$$(if $$(ECO_PATCH_$(1)),,$$(error ECO of $(1): no patch script, set ECO_PATCH_$(1)))
	$$(call content_stamp,$(ECO_START_$(1)).def $(ECO_FLOW)/common.tcl $(ECO_FLOW)/patch.tcl $$(ECO_PATCH_$(1)),ECO_HELD_$(1) ECO_NET_PREFIX)

$(ECO_BUILD)/$(1)/patched.def: $(ECO_BUILD)/$(1)/patch.md5
	@mkdir -p $(ECO_BUILD)/$(1)/logs
	ECO_OUT=$(ECO_BUILD)/$(1) ECO_START_DB=$(ECO_START_$(1)).odb ECO_HELD_LAYERS="$$(ECO_HELD_$(1))" \
	    ECO_PATCH=$$(ECO_PATCH_$(1)) \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(ECO_BUILD)/$(1)/patch.log $(ECO_FLOW)/patch.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/patch.log; exit 1; }
	@test -s $$@ || { echo "ECO $(1): no patched DEF written"; exit 1; }

$(ECO_BUILD)/$(1)/route.md5: FORCE $(ECO_BUILD)/$(1)/patched.def
	$$(call content_stamp,$(ECO_BUILD)/$(1)/patched.def $(ECO_BUILD)/$(1)/edited_nets.txt $(ECO_FLOW)/common.tcl \
	    $(ECO_FLOW)/route.tcl,ECO_MIN_LAYER ECO_MAX_LAYER ECO_ROUTE_SEED ECO_LEFS_$(1))

$(ECO_BUILD)/$(1)/routed_scratch.def: $(ECO_BUILD)/$(1)/route.md5
	ECO_OUT=$(ECO_BUILD)/$(1) ECO_LEFS="$(ECO_LEFS_$(1))" \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(ECO_BUILD)/$(1)/route.log $(ECO_FLOW)/route.tcl \
	    > /dev/null 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/route.log; exit 1; }
	@test -s $$@ || { echo "ECO $(1): no routed DEF written"; exit 1; }

$(ECO_BUILD)/$(1)/spliced.def: $(ECO_BUILD)/$(1)/routed_scratch.def $(ECO_FLOW)/splice.py
	$(PYTHON) $(ECO_FLOW)/splice.py --patched $(ECO_BUILD)/$(1)/patched.def --routed $$< \
	    --edited $(ECO_BUILD)/$(1)/edited_nets.txt --out $$@

$(ECO_BUILD)/$(1)/final.md5: FORCE $(ECO_BUILD)/$(1)/spliced.def
	$$(call content_stamp,$(ECO_BUILD)/$(1)/spliced.def $(ECO_FLOW)/common.tcl $(ECO_FLOW)/$(1)_final.tcl \
	    $(ECO_FLOW)/compare_wiring.py)

eco-masks-$(1): $(ECO_BUILD)/$(1)/final/$(1).gds
	$(MAKE) --no-print-directory check-masks MASKS_BEFORE=$(ECO_START_$(1)).gds MASKS_AFTER=$$<
endef

$(foreach level,eq_channel urial_eq,$(eval $(call eco_steps,$(level))))

# ==========================================================================
# Partition
# ==========================================================================

# The final session reads the partition flow's own procedures, which write
# their reports under EQ_CHANNEL_BUILD.
$(ECO_CHANNEL)/final/eq_channel.def: $(ECO_CHANNEL)/final.md5
	rm -f $(ECO_CHANNEL)/final/eq_channel.spef
	EQ_CHANNEL_BUILD=$(ECO_CHANNEL) ECO_OUT=$(ECO_CHANNEL) \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(ECO_CHANNEL)/final.log $(ECO_FLOW)/eq_channel_final.tcl \
	    > /dev/null 2>&1 || { tail -30 $(ECO_CHANNEL)/final.log; exit 1; }
	$(PYTHON) $(ECO_FLOW)/compare_wiring.py --start $(ECO_START_eq_channel).def --eco $@ \
	    --edited $(ECO_CHANNEL)/edited_nets.txt --report $(ECO_CHANNEL)/final/wiring.rpt

# GDS, corner parasitics and views come from the partition flow's own
# rules, pointed at the ECO folder. Its final DEF and stamp are the ECO's,
# so that flow must not remake them.
ECO_CHANNEL_MAKE = $(MAKE) ECO_INNER=1 EQ_CHANNEL_BUILD=$(ECO_CHANNEL) -o $(ECO_CHANNEL)/final/eq_channel.def -o $(ECO_CHANNEL)/final.md5

$(ECO_CHANNEL)/final/eq_channel.gds: $(ECO_CHANNEL)/final/eq_channel.def
	$(ECO_CHANNEL_MAKE) $@

# The partition's LEF must keep every pin and obstruction, because the top
# places it unchanged.
eco-views-eq_channel: $(ECO_CHANNEL)/final/eq_channel.def
	$(ECO_CHANNEL_MAKE) spef-eq_channel $(ECO_CHANNEL)/abstract/READY
	$(PYTHON) $(ECO_FLOW)/compare_lef.py $(ECO_CHANNEL)/abstract/eq_channel.lef build/eq_channel/abstract/eq_channel.lef \
	    > $(ECO_CHANNEL)/abstract/lef_compare.txt; status=$$?; cat $(ECO_CHANNEL)/abstract/lef_compare.txt; exit $$status

# ==========================================================================
# Top
# ==========================================================================

# The inner make takes the final database as old, so the nominal
# parasitics of an earlier patch are removed here.
$(ECO_TOP)/final/urial_eq.def: $(ECO_TOP)/final.md5
	rm -f $(ECO_TOP)/final/urial_eq.spef
	URIAL_BUILD=$(ECO_TOP) ECO_OUT=$(ECO_TOP) ECO_LEFS="$(ECO_LEFS_urial_eq)" \
	    $(PNR) -threads $(THREADS) -no_splash -exit -log $(ECO_TOP)/final.log $(ECO_FLOW)/urial_eq_final.tcl \
	    > /dev/null 2>&1 || { tail -30 $(ECO_TOP)/final.log; exit 1; }
	$(PYTHON) $(ECO_FLOW)/compare_wiring.py --start $(ECO_START_urial_eq).def --eco $@ \
	    --edited $(ECO_TOP)/edited_nets.txt --report $(ECO_TOP)/final/wiring.rpt

# The top flow's rules make the GDS, with the partition's GDS inside, and
# the parasitics.
ECO_TOP_MAKE = env -u URIAL_CHANNEL_DB $(MAKE) ECO_INNER=1 URIAL_BUILD=$(ECO_TOP) URIAL_FINAL_VIEWS=$(ECO_TOP_CHANNEL_VIEWS) \
    URIAL_CHANNEL_GDS=$(ECO_TOP_CHANNEL_GDS) \
    -o $(ECO_TOP)/final/urial_eq.def -o $(ECO_TOP)/final/urial_eq.odb -o $(ECO_TOP)/final/final.md5

$(ECO_TOP)/final/urial_eq.gds: $(ECO_TOP)/final/urial_eq.def $(ECO_TOP_CHANNEL_GDS)
	$(ECO_TOP_MAKE) $@

eco-views-urial_eq: $(ECO_TOP)/final/urial_eq.def $(if $(ECO_PATCH_eq_channel),eco-views-eq_channel)
	$(ECO_TOP_MAKE) $(ECO_TOP)/final/urial_eq.spef spef-urial_eq

# ==========================================================================
# Sign-off
# ==========================================================================

# Each level's ECO configuration holds a [frozen] section on its start
# database. The top's levels check reads the partition's run from its
# report, so a patched partition is signed off first.
signoff-eco-eq_channel: eco-eq_channel
	@test -n "$(ECO_SIGNOFF_eq_channel)" || { echo "no ECO sign-off configuration, set ECO_SIGNOFF_eq_channel"; exit 1; }
	signoff run $(ECO_SIGNOFF_eq_channel) --out $(ECO_BUILD)/signoff_eq_channel $(SIGNOFF_ARGS)

signoff-eco-urial_eq: eco-urial_eq
	@test -n "$(ECO_SIGNOFF_urial_eq)" || { echo "no ECO sign-off configuration, set ECO_SIGNOFF_urial_eq"; exit 1; }
	$(if $(ECO_PATCH_eq_channel),@test -f $(ECO_BUILD)/signoff_eq_channel/report.json \
	    && test ! $(ECO_BUILD)/signoff_eq_channel/report.json -ot $(ECO_CHANNEL)/final/eq_channel.gds \
	    || { echo "no partition ECO sign-off on its present GDS"; exit 1; })
	signoff run $(ECO_SIGNOFF_urial_eq) --out $(ECO_BUILD)/signoff_urial_eq $(SIGNOFF_ARGS)

endif
