# ==========================================================================
# compare.mk
# Port comparison of the release 2.0 and tree RTL
# ==========================================================================

.PHONY: compare-ports

# ==========================================================================
# Sources
# ==========================================================================

# The base side is read from git history. COMPARE_TREE_RTL stands for rtl/
# on the tree side, so that a changed copy can be compared.
COMPARE_BASE     ?= 1822ed1
COMPARE_TREE_RTL ?= rtl
COMPARE_OUT      ?= build/compare

# The testbench expects the ID of the tree, so the base copy gets it.
COMPARE_ID_FILE  ?= rtl/eq_apb_regs.v
COMPARE_ID_OLD   ?= 32'h4551_0200
COMPARE_ID_NEW   ?= 32'h4551_0300

# Testbench files in place of the design's, such as a patched copy
COMPARE_BENCH    ?=

# Seconds each simulation may take
COMPARE_TIMEOUT  ?= 300

# ==========================================================================
# Every testbench run on both sides
# ==========================================================================

compare-ports:
	$(PYTHON) scripts/compare_ports.py --design designs/urial_eq.json --base $(COMPARE_BASE) \
	    --tree-rtl $(COMPARE_TREE_RTL) --monitor tests/port_trace.sv \
	    --id-file $(COMPARE_ID_FILE) --id "$(COMPARE_ID_OLD)=$(COMPARE_ID_NEW)" \
	    $(foreach file,$(COMPARE_BENCH),--bench $(file)) --timeout $(COMPARE_TIMEOUT) --out $(COMPARE_OUT)

# ==========================================================================
# Targeted tests of the retiming on both sides
# ==========================================================================

.PHONY: retime-tests

RETIME_TREE_RTL ?= $(COMPARE_TREE_RTL)
RETIME_OUT      ?= build/retime_tests
RETIME_RUNS     ?= cfg_reset cfg_abort bist_entry bist_entry_test_mode

retime-tests:
	$(PYTHON) scripts/retime_tests.py --design designs/urial_eq.json --base $(COMPARE_BASE) \
	    --tree-rtl $(RETIME_TREE_RTL) --bench tests/retime_tb.sv --top retime_tb \
	    $(foreach run,$(RETIME_RUNS),--run +test=$(run)) \
	    --id-file $(COMPARE_ID_FILE) --id "$(COMPARE_ID_OLD)=$(COMPARE_ID_NEW)" \
	    --timeout $(COMPARE_TIMEOUT) --out $(RETIME_OUT)
