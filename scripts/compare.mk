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

# Seconds each simulation may take
COMPARE_TIMEOUT  ?= 300

# ==========================================================================
# Every testbench run on both sides
# ==========================================================================

compare-ports:
	$(PYTHON) scripts/compare_ports.py --design designs/urial_eq.json --base $(COMPARE_BASE) \
	    --tree-rtl $(COMPARE_TREE_RTL) --monitor tests/port_trace.sv \
	    --id-file $(COMPARE_ID_FILE) --id "$(COMPARE_ID_OLD)=$(COMPARE_ID_NEW)" \
	    --timeout $(COMPARE_TIMEOUT) --out $(COMPARE_OUT)
