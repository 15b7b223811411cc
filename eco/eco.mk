# ==========================================================================
# eco.mk
# Release 3.1 sources patched from the 3.0 tree
# ==========================================================================

.PHONY: eco-src

# Metal-only ECO of the top. The partition keeps its 3.0 layout.
ECO_PATCH_urial_eq   := flow/eco/urial_eq.tcl
ECO_SIGNOFF_urial_eq := signoff/urial_eq_eco.toml

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.diff))
ECO_BASE    := $(sort $(wildcard rtl/*.v) $(wildcard model/*.py)) tb/urial_eq_tb.sv \
               $(foreach name,vectors_config.hex vectors_input.hex vectors_output.hex,tests/cases/$(name))

# ==========================================================================
# Patched copy
# ==========================================================================

eco-src: $(ECO_SRC)/patches.txt

# The copy is made afresh from the 3.0 files. Every patch must apply
# exactly, since an offset or fuzz means that a 3.0 file has moved. All are
# tried before any is applied, and a failure leaves no copy behind.
define eco_apply
for diff in $(ECO_PATCHES); do \
    result=$$(patch -p1 -F0 --force --no-backup-if-mismatch $(1) -d $(ECO_SRC) -i $(CURDIR)/$$diff 2>&1); \
    status=$$?; \
    if [ $$status -ne 0 ] || echo "$$result" | grep -Eiq 'offset|fuzz|reversed'; then \
        echo "$$result"; \
        echo "FAIL eco-src: $$diff does not apply exactly to the 3.0 files"; \
        rm -rf $(ECO_SRC); \
        exit 1; \
    fi; \
done
endef

$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests/cases
	cp rtl/*.v $(ECO_SRC)/rtl/
	cp model/*.py $(ECO_SRC)/model/
	cp tb/urial_eq_tb.sv $(ECO_SRC)/tb/
	@$(call eco_apply,--dry-run)
	@$(call eco_apply,)
	@echo "applied: $(notdir $(ECO_PATCHES))"

# The patched model changes the ID alone, so its vectors must equal the
# 3.0 ones, and its own cases must pass on the copy.
	$(PYTHON) $(ECO_SRC)/model/make_vectors.py $(ECO_SRC)/tests/cases
	cmp tests/cases/vectors_config.hex $(ECO_SRC)/tests/cases/vectors_config.hex
	cmp tests/cases/vectors_input.hex $(ECO_SRC)/tests/cases/vectors_input.hex
	cmp tests/cases/vectors_output.hex $(ECO_SRC)/tests/cases/vectors_output.hex
	$(PYTHON) $(ECO_SRC)/model/test_model.py > $(ECO_SRC)/test_model.log 2>&1 \
	    || { cat $(ECO_SRC)/test_model.log; exit 1; }
	tail -1 $(ECO_SRC)/test_model.log
	sha256sum $(ECO_PATCHES) $(ECO_BASE) > $@

# ==========================================================================
# Accesses across BIST entry
# ==========================================================================

.PHONY: check-eco-entry

ENTRY_ECO_TOP     ?= build/eco/urial_eq/final/urial_eq.v
ENTRY_ECO_CHANNEL ?= $(CHANNEL_FINAL_NETLIST)

check-eco-entry: $(ECO_SRC)/patches.txt
	$(PYTHON) scripts/check_eco_entry.py --design designs/urial_eq.json --patched-rtl $(ECO_SRC)/rtl \
	    --top $(ENTRY_ECO_TOP) --channel $(ENTRY_ECO_CHANNEL) --bench tests/eco_entry_tb.sv \
	    --out $(CHECK_BUILD)/eco_entry

# The ECO's sign-off proves its netlist against the patched RTL synthesized
# again.
signoff-eco-urial_eq: synth-eco
