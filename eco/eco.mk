# ==========================================================================
# eco.mk
# Release 1.3 sources patched from the frozen tree
# ==========================================================================

.PHONY: eco-src check-eco-cases

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.diff))
ECO_FROZEN  := $(sort $(wildcard rtl/*.v) $(wildcard model/*.py)) tb/urial_eq_tb.sv tests/cases/vectors_config.hex \
               tests/cases/vectors_input.hex

# ==========================================================================
# Patched copy
# ==========================================================================

eco-src: $(ECO_SRC)/patches.txt

# The copy is made afresh from the frozen files. Every patch must apply
# exactly, since an offset or fuzz means that a frozen file has moved. All
# are tried before any is applied, and a failure leaves no copy behind.
define eco_apply
for diff in $(ECO_PATCHES); do \
    result=$$(patch -p1 -F0 --force --no-backup-if-mismatch $(1) -d $(ECO_SRC) -i $(CURDIR)/$$diff 2>&1); \
    status=$$?; \
    if [ $$status -ne 0 ] || echo "$$result" | grep -Eiq 'offset|fuzz|reversed'; then \
        echo "$$result"; \
        echo "FAIL eco-src: $$diff does not apply exactly to the frozen files"; \
        rm -rf $(ECO_SRC); \
        exit 1; \
    fi; \
done
endef

$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(ECO_FROZEN) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests/cases
	cp rtl/*.v $(ECO_SRC)/rtl/
	cp model/*.py $(ECO_SRC)/model/
	cp tb/urial_eq_tb.sv $(ECO_SRC)/tb/
	@$(call eco_apply,--dry-run)
	@$(call eco_apply,)
	@echo "applied: $(notdir $(ECO_PATCHES))"

# vectors from the patched model, then the model's own cases on the copy
	$(PYTHON) $(ECO_SRC)/model/make_vectors.py $(ECO_SRC)/tests/cases
	cmp tests/cases/vectors_config.hex $(ECO_SRC)/tests/cases/vectors_config.hex
	cmp tests/cases/vectors_input.hex $(ECO_SRC)/tests/cases/vectors_input.hex
	@echo "$$(diff tests/cases/vectors_output.hex $(ECO_SRC)/tests/cases/vectors_output.hex | grep -c '^>') output vector lines differ from release 1.2"
	$(PYTHON) $(ECO_SRC)/model/test_model.py > $(ECO_SRC)/test_model.log 2>&1 \
	    || { cat $(ECO_SRC)/test_model.log; exit 1; }
	tail -1 $(ECO_SRC)/test_model.log
	sha256sum $(ECO_PATCHES) $(ECO_FROZEN) > $@

# ==========================================================================
# Directed cases on the netlists
# ==========================================================================

# CASES_EXPECT names the release whose function the netlists carry: on 1.2
# exactly the -32768, below-range and ID cases fail, on 1.3 none.
CASES_TOP_NETLIST     ?= $(TOP_FINAL_NETLIST)
CASES_CHANNEL_NETLIST ?= $(CHANNEL_FINAL_NETLIST)
CASES_EXPECT          ?= 1.3
CASES_OUT             ?= $(CHECK_BUILD)/eco_cases

check-eco-cases: $(ECO_SRC)/patches.txt
	$(PYTHON) scripts/check_eco_cases.py --top $(CASES_TOP_NETLIST) --channel $(CASES_CHANNEL_NETLIST) \
	    --bench $(ECO_SRC)/tb/urial_eq_tb.sv --expect $(CASES_EXPECT) --out $(CASES_OUT)
