# ==========================================================================
# eco.mk
# Release 3.2 sources patched from the 3.0 tree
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

$(ECO_SRC)/patches.txt: $(ECO_PATCHES) $(ECO_BASE)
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
ENTRY_ECO_RTL     ?= $(ECO_SRC)/rtl

check-eco-entry: $(ECO_SRC)/patches.txt
	$(PYTHON) scripts/check_eco_entry.py --design designs/urial_eq.json --patched-rtl $(ENTRY_ECO_RTL) \
	    --top $(ENTRY_ECO_TOP) --channel $(ENTRY_ECO_CHANNEL) --bench tests/eco_entry_tb.sv \
	    --out $(CHECK_BUILD)/eco_entry

# The ECO's sign-off proves its netlist against the patched RTL synthesized
# again.
signoff-eco-urial_eq: synth-eco

# ==========================================================================
# Project scripts on the ECO databases
# ==========================================================================

.PHONY: check-scripts-eco

# The partition keeps its 3.0 layout. The top's copies of the lead check
# and the stricter deck go to a scratch folder, not into the 3.0 build.
ECO_CHECK_BUILD   ?= build/eco/scripts
ECO_CHECK_TOP     ?= build/eco/urial_eq/final/urial_eq
ECO_CHECK_CHANNEL ?= build/eq_channel/final/eq_channel
ECO_CHECK_BENCH   ?= build/eco/src/tb/urial_eq_tb.sv

# Values from E to E+1 for the timing of the clear: entry_settle is the
# flop of the patch report, and no access is in CORE_CFG (the 3.0 netlist
# decodes it in _07949_) nor has cfg_req set. tests/eco_entry_tb.sv asserts
# all three in that cycle.
ECO_CLEAR_CASES ?= spare_g12_sg13g2_sdfrbpq_1_0/Q=1 _07949_/Y=0 $(foreach bit,0 1 2 3,'u_regs.cfg_req[$(bit)]:Q=0')

# Contained checks of the delayed set on the ECO netlist: those of BIST
# entry from its own timing of the clear, and those of a core reset
ECO_GLS_CONTAINED ?= tests/bist_entry_contained_eco.txt tests/core_reset_contained.txt

ECO_CHECK_SETTINGS = CHECK_BUILD=$(ECO_CHECK_BUILD) ECO_INNER=1 URIAL_BUILD=$(ECO_CHECK_BUILD)/urial_eq \
    CHANNEL_FINAL_NETLIST=$(ECO_CHECK_CHANNEL).v TOP_FINAL_NETLIST=$(ECO_CHECK_TOP).v \
    CHANNEL_PARASITICS=$(ECO_CHECK_CHANNEL).spef TOP_PARASITICS=$(ECO_CHECK_TOP).spef \
    CHANNEL_SLOW_SPEF=$(ECO_CHECK_CHANNEL)_slow.spef CHANNEL_FAST_SPEF=$(ECO_CHECK_CHANNEL)_fast.spef \
    TOP_SLOW_SPEF=$(ECO_CHECK_TOP)_slow.spef TOP_FAST_SPEF=$(ECO_CHECK_TOP)_fast.spef TIMING_SPEF_RULES= \
    TOP_SIGNOFF_OUT=build/eco/signoff_urial_eq CHANNEL_FINAL_DEF=$(ECO_CHECK_CHANNEL).def \
    TOP_FINAL_DEF=$(ECO_CHECK_TOP).def FLOORPLAN_TOP_USED=build/eco/urial_eq/patch.rpt \
    POWER_BENCH=$(ECO_CHECK_BENCH) BIST_BENCH=$(ECO_CHECK_BENCH) XPROP_DESIGN=designs/urial_eq_eco.json \
    ENTRY_BENCH=$(ECO_CHECK_BENCH) ENTRY_DESIGN=designs/urial_eq_eco.json \
    GLS_BENCH=$(ECO_CHECK_BENCH) GLS_DESIGN=designs/urial_eq_eco.json GLS_CONTAINED="$(ECO_GLS_CONTAINED)" \
    CHANNEL_LEAD_DB=$(ECO_CHECK_CHANNEL).odb URIAL_LEAD_DB=$(ECO_CHECK_TOP).odb \
    URIAL_LEAD_SPEF=$(ECO_CHECK_TOP)_slow.spef OFFGRID_GDS=$(ECO_CHECK_TOP).gds \
    URIAL_ANTENNA_GDS=$(ECO_CHECK_TOP).gds URIAL_ANTENNA_OUT=$(ECO_CHECK_BUILD)/antenna_urial_eq \
    CHANNEL_ANTENNA_GDS=$(ECO_CHECK_CHANNEL).gds CLEAR_CASES="$(ECO_CLEAR_CASES)" \
    MASKS_BEFORE=$(ECO_START_urial_eq).gds MASKS_AFTER=$(ECO_CHECK_TOP).gds

# The accesses across BIST entry come first, because their rule makes the
# patched copy that the power, BIST and four-state runs read.
ECO_CHECK_SCRIPTS := check-eco-entry check-bist-exit check-bist-exit-netlist $(CHECK_SCRIPTS) check-masks

check-scripts-eco:
	@failed=""; \
	for target in $(ECO_CHECK_SCRIPTS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-scripts-eco:$$failed"; exit 1; fi; \
	echo "PASS check-scripts-eco"

# ==========================================================================
# Ports of the patched RTL against release 3.0
# ==========================================================================

.PHONY: compare-ports-eco

# Every run of the patched testbench on the 3.0 RTL, given ID 0x4551_0302,
# and on the patched RTL
compare-ports-eco: $(ECO_SRC)/patches.txt
	$(MAKE) --no-print-directory compare-ports COMPARE_BASE=e82bbad COMPARE_TREE_RTL=$(ECO_SRC)/rtl \
	    COMPARE_ID_OLD="32'h4551_0300" COMPARE_ID_NEW="32'h4551_0302" COMPARE_BENCH=$(ECO_SRC)/tb/urial_eq_tb.sv \
	    COMPARE_OUT=build/eco/compare

# ==========================================================================
# Register writes as the block leaves BIST
# ==========================================================================

.PHONY: check-bist-exit

EXIT_BUILD  := build/eco/bist_exit
EXIT_MODELS := $(addprefix $(KIT_REF)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach width,32 48 64,sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(width)_c2_bm_bist.v))

# Run bist_exit on the sources listed in $(1), logging to $(EXIT_BUILD)/$(2).log,
# with the extra options $(3)
define exit_run
echo $(EXIT_MODELS) $(1) $(ECO_SRC)/tb/urial_eq_tb.sv > $(EXIT_BUILD)/$(2).files
timeout 1800 $(subst {files},$(EXIT_BUILD)/$(2).files,$(subst {tops},$(subst {top},urial_eq_tb,$(CHECK_SIM_TOP)),$(subst \
    {args},$(3) +test=bist_exit +period_ns=6.25,$(CHECK_SIM_RUN)))) > $(EXIT_BUILD)/$(2).log 2>&1 || true
grep -E "^(NOTE|ERROR|BENCH)" $(EXIT_BUILD)/$(2).log | grep -v released || tail -5 $(EXIT_BUILD)/$(2).log
endef

EXIT_ECO_TOP     ?= $(ENTRY_ECO_TOP)
EXIT_ECO_CHANNEL ?= $(ENTRY_ECO_CHANNEL)

# The control is the 3.2 copy whose entry_settle is that of release 3.1,
# which must lose a write that ended OKAY. A run that ends without the
# bench's verdict fails the check.
check-bist-exit: $(ECO_SRC)/patches.txt
	rm -rf $(EXIT_BUILD)/control $(EXIT_BUILD)/release32.log $(EXIT_BUILD)/control.log
	mkdir -p $(EXIT_BUILD)/control
	cp $(ECO_SRC)/rtl/*.v $(EXIT_BUILD)/control/
	sed -i 's/entry_settle <= func_entry | ~(func_reset_next | hold_next);/entry_settle <= func_entry;/' \
	    $(EXIT_BUILD)/control/urial_eq.v
	grep -q "entry_settle <= func_entry;" $(EXIT_BUILD)/control/urial_eq.v
	@echo "=== release 3.2"
	@$(call exit_run,$(call eco_design_files,urial_eq),release32)
	@echo "=== release 3.2 without the wait on the functional reset"
	@$(call exit_run,$(subst $(ECO_SRC)/rtl,$(EXIT_BUILD)/control,$(call eco_design_files,urial_eq)),control)
	@grep -qx "BENCH PASS" $(EXIT_BUILD)/release32.log || { echo "FAIL check-bist-exit: bist_exit does not pass on release 3.2"; exit 1; }
	@grep -q "^BENCH FAIL" $(EXIT_BUILD)/control.log && grep -q "ended OKAY and was lost" $(EXIT_BUILD)/control.log \
	    || { echo "FAIL check-bist-exit: the control without the wait loses no write in bist_exit"; exit 1; }
	@echo "PASS check-bist-exit"

# The same run on the ECO top with the partition, without delays
.PHONY: check-bist-exit-netlist

check-bist-exit-netlist: $(ECO_SRC)/patches.txt
	rm -f $(EXIT_BUILD)/netlist.log
	mkdir -p $(EXIT_BUILD)
	@echo "=== ECO netlist"
	@$(call exit_run,$(EXIT_ECO_CHANNEL) $(EXIT_ECO_TOP),netlist,$(CHECK_SIM_NETLIST))
	@grep -qx "BENCH PASS" $(EXIT_BUILD)/netlist.log || { echo "FAIL check-bist-exit-netlist: bist_exit does not pass on the ECO netlist"; exit 1; }
	@echo "PASS check-bist-exit-netlist"
