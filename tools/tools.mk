# ==========================================================================
# tools.mk
# Tool commands and rules of the Urial-EQ build
# ==========================================================================

# ==========================================================================
# Tools
# ==========================================================================

SYNTH      ?= gatesyn
PNR        ?= laypnr
SIM        ?= poppy
EQUIV      ?= eqcheck
PYTHON     ?= python3
THREADS    ?= 4

PDK_ROOT   ?= /opt/pdk
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach width,32 48 64,$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x$(width)_c2_bm_bist_slow_1p08V_125C.lib)

# RTL file list of a level, from its design description
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH_DIR := build/synth

# Levels that stand as black boxes in another level's netlist
SYNTH_BOXES_eq_channel :=
SYNTH_BOXES_urial_eq   := eq_channel

define synth_rule
$(SYNTH_DIR)/$(1)/$(1).v: tools/synth.tcl constraints/$(1).sdc designs/$(1).json $(call design_files,$(1))
	rm -rf $(SYNTH_DIR)/$(1)
	mkdir -p $(SYNTH_DIR)/$(1)
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) constraints/$(1).sdc \
	    $(SYNTH_BOXES_$(1)) -- $(call design_files,$(1)) \
	    > $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/$(1)/synth.log || true
endef

$(foreach level,eq_channel urial_eq,$(eval $(call synth_rule,$(level))))

# ==========================================================================
# Equivalence
# ==========================================================================

# The checker refuses paths through symbolic links and inputs in its
# working folder, so each job runs in the real build folder with its
# inputs one level down.
EQUIV_DIR = $(or $(realpath build),$(CURDIR)/build)/eqcheck

define equiv_rule
$(EQUIV_DIR)/$(1)/result.txt: $(SYNTH_DIR)/$(1)/$(1).v tools/eqcheck.yaml
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/inputs
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach box,$(SYNTH_BOXES_$(1)),--blackbox $(box)) --threads $(THREADS) \
	    -o $(EQUIV_DIR)/$(1)/inputs/reference.v --findings $(EQUIV_DIR)/$(1)/inputs/findings.txt \
	    $(call design_files,$(1)) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
	    || { tail -30 $(EQUIV_DIR)/$(1)/reference.log; exit 1; }
	cp $(SYNTH_DIR)/$(1)/$(1).v $(EQUIV_DIR)/$(1)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(EQUIV_DIR)/$(1)/inputs/stages
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(EQUIV_LIBS)|g" -e 's|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|g' \
	    -e 's|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_$(1))|g' -e 's|@THREADS@|$(THREADS)|g' \
	    tools/eqcheck.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQUIV) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	tail -5 $(EQUIV_DIR)/$(1)/check.log | tee $$@
endef

EQUIV_CLOCKS_eq_channel       := core_clk
EQUIV_CLOCKS_urial_eq         := core_clk, apb_clk
EQUIV_CONTROL_RULE_eq_channel := on
EQUIV_CONTROL_RULE_urial_eq   := off

# Library list of the job file, quoted and separated by commas
null  :=
comma := ,
EQUIV_LIBS = $(subst $(null) $(null),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))

$(foreach level,eq_channel urial_eq,$(eval $(call equiv_rule,$(level))))

# ==========================================================================
# Tool check
# ==========================================================================

.PHONY: check-tools

check-tools:
	$(SYNTH) --version
	$(PNR) --version
	$(SIM) --version
	$(EQUIV) --version

# ==========================================================================
# Equivalence of the placed partition
# ==========================================================================

# The netlist after global placement holds scan flops and stitched chains,
# so scan_en is held at 0 and the scan outputs, tied low in the RTL, are
# taken off both sides.
EQUIV_GPL_DIR = $(EQUIV_DIR)/eq_channel_gpl

$(EQUIV_GPL_DIR)/result.txt: build/eq_channel/4_gpl.v tools/eqcheck.yaml tools/drop_ports.py
	rm -rf $(EQUIV_GPL_DIR)
	mkdir -p $(EQUIV_GPL_DIR)/inputs
	$(SYNTH) ref --top eq_channel $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --threads $(THREADS) \
	    -o $(EQUIV_GPL_DIR)/inputs/reference.v --findings $(EQUIV_GPL_DIR)/inputs/findings.txt \
	    $(call design_files,eq_channel) > $(EQUIV_GPL_DIR)/reference.log 2>&1 \
	    || { tail -30 $(EQUIV_GPL_DIR)/reference.log; exit 1; }
	$(PYTHON) tools/drop_ports.py build/eq_channel/4_gpl.v $(EQUIV_GPL_DIR)/inputs/netlist.v eq_channel scan_out
	cp -r $(SYNTH_DIR)/eq_channel/stages $(EQUIV_GPL_DIR)/inputs/stages
	sed -e 's|@TOP@|eq_channel|g' -e "s|@LIBS@|$(EQUIV_LIBS)|g" -e 's|@CLOCKS@|$(EQUIV_CLOCKS_eq_channel)|g' \
	    -e 's|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE_eq_channel)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    tools/eqcheck.yaml > $(EQUIV_GPL_DIR)/job.yaml
	cd $(EQUIV_GPL_DIR) && $(EQUIV) --config job.yaml > check.log 2>&1 \
	    || { tail -30 check.log; exit 1; }
	tail -5 $(EQUIV_GPL_DIR)/check.log | tee $@

# ==========================================================================
# Simulator in the check scripts
# ==========================================================================

# Command templates that scripts/ fill in, with their fields in braces.
# The activity start counts in the testbench precision, which is 1 ps.
export CHECK_SIM_RUN      = $(SIM) sim --threads $(THREADS) -f {files} {tops} {args}
export CHECK_SIM_TOP      = --top {top}
export CHECK_SIM_NETLIST  = -nospecify
export CHECK_SIM_ACTIVITY = --activity {file} --activity-scope {scope} --activity-from {start_ps}

# Late delays from an SDF file. Timing check violations go to a report
# and leave the flops known.
export CHECK_SIM_DELAYS   = -sdf max:{scope}={file} -tchk_report {violations}

# A violation drives the cell's notifier, so the flop turns unknown
export CHECK_SIM_XGEN     = -tchk_xgen

# ==========================================================================
# Simulator in the delayed set
# ==========================================================================

# One thread a run, since the set runs several side by side. The delays
# take the corner's member of each triple (min or max), and with the
# notifiers toggled a violation makes its flop unknown, as in silicon.
export GLS_SIM_RUN    = $(SIM) sim --threads 1 -f {files} {tops} {args}
export GLS_SIM_DELAYS = -sdf {member}:{scope}={file} -tchk_report {violations}
export GLS_SIM_XGEN   = -tchk_xgen

# ==========================================================================
# Release 3.1: synthesis of the patched RTL
# ==========================================================================

# The ECO's sign-off proves its netlist against this one, synthesized by the
# same script from the RTL that make patches into the build folder.
ECO_SYNTH_DIR := build/eco/synth

eco_design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1)_eco.json'))['files']))")

$(ECO_SYNTH_DIR)/urial_eq/urial_eq.v: tools/synth.tcl constraints/urial_eq.sdc designs/urial_eq_eco.json build/eco/src/patches.txt
	rm -rf $(ECO_SYNTH_DIR)/urial_eq
	mkdir -p $(ECO_SYNTH_DIR)/urial_eq
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl urial_eq $(ECO_SYNTH_DIR)/urial_eq constraints/urial_eq.sdc \
	    $(SYNTH_BOXES_urial_eq) -- $(call eco_design_files,urial_eq) \
	    > $(ECO_SYNTH_DIR)/urial_eq/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/urial_eq/synth.log; exit 1; }

.PHONY: synth-eco
synth-eco: $(ECO_SYNTH_DIR)/urial_eq/urial_eq.v
