# ==========================================================================
# checks.mk
# Project sign-off scripts beside the sign-off command
# ==========================================================================

.PHONY: check-scripts check-scan check-capture check-xprop check-flat-timing check-power check-ir check-bist check-floorplan \
        check-antenna-eq_channel

include flow/urial_eq/final_checks.mk

CHECK_BUILD ?= build/scripts

# ==========================================================================
# Final views
# ==========================================================================

# Final folders of both layout flows, and the whole sign-off runs whose
# report.json gives the static drop
CHANNEL_FINAL_NETLIST ?= build/eq_channel/final/eq_channel.v
TOP_FINAL_NETLIST     ?= build/urial_eq/final/urial_eq.v
CHANNEL_PARASITICS    ?= build/eq_channel/final/eq_channel.spef
TOP_PARASITICS        ?= build/urial_eq/final/urial_eq.spef
CHANNEL_SLOW_SPEF     ?= build/eq_channel/final/eq_channel_slow.spef
CHANNEL_FAST_SPEF     ?= build/eq_channel/final/eq_channel_fast.spef
TOP_SLOW_SPEF         ?= build/urial_eq/final/urial_eq_slow.spef
TOP_FAST_SPEF         ?= build/urial_eq/final/urial_eq_fast.spef

CHANNEL_SIGNOFF_OUT   ?= build/signoff_eq_channel
TOP_SIGNOFF_OUT       ?= build/signoff_urial_eq

CHANNEL_FINAL_DEF     ?= build/eq_channel/final/eq_channel.def
TOP_FINAL_DEF         ?= build/urial_eq/final/urial_eq.def

CHECK_ROUTER          ?= $(PNR) -threads $(THREADS) -no_splash -exit

# ==========================================================================
# Scan shift
# ==========================================================================

SCAN_TOP_NETLIST     ?= $(TOP_FINAL_NETLIST)
SCAN_CHANNEL_NETLIST ?= $(CHANNEL_FINAL_NETLIST)

check-scan:
	$(PYTHON) scripts/check_scan.py --top $(SCAN_TOP_NETLIST) --channel $(SCAN_CHANNEL_NETLIST) \
	    --bench tests/scan_shift_tb.sv --out $(CHECK_BUILD)/scan

# ==========================================================================
# Scan capture
# ==========================================================================

.PHONY: check-capture

CAPTURE_TOP_NETLIST     ?= $(TOP_FINAL_NETLIST)
CAPTURE_CHANNEL_NETLIST ?= $(CHANNEL_FINAL_NETLIST)
CAPTURE_PATTERNS        ?= 32
CAPTURE_SEED            ?= 1

# An order file named here takes the place of the traced one in the
# simulation, to show that a wrong order fails.
CAPTURE_ORDER           ?=

check-capture:
	$(PYTHON) scripts/check_capture.py --top $(CAPTURE_TOP_NETLIST) --channel $(CAPTURE_CHANNEL_NETLIST) \
	    --bench tests/scan_capture_tb.sv --liberty $(firstword $(SLOW_LIBS)) \
	    --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --out $(CHECK_BUILD)/capture \
	    $(if $(CAPTURE_ORDER),--order $(CAPTURE_ORDER))

# ==========================================================================
# Unknown control outputs
# ==========================================================================

# Netlist runs are added by naming both netlists, for example the
# synthesized ones.
XPROP_TOP_NETLIST     ?=
XPROP_CHANNEL_NETLIST ?=
XPROP_REPLACE         ?=
XPROP_DESIGN          ?= designs/urial_eq.json

check-xprop:
	$(PYTHON) scripts/check_xprop.py --design $(XPROP_DESIGN) --bench tests/xprop_tb.sv \
	    --out $(CHECK_BUILD)/xprop $(foreach pair,$(XPROP_REPLACE),--replace $(pair)) \
	    $(if $(XPROP_TOP_NETLIST),--top-netlist $(XPROP_TOP_NETLIST)) \
	    $(if $(XPROP_CHANNEL_NETLIST),--channel-netlist $(XPROP_CHANNEL_NETLIST))

# ==========================================================================
# Flat timing
# ==========================================================================

TIMING_TOP_NETLIST       ?= $(TOP_FINAL_NETLIST)
TIMING_CHANNEL_NETLIST   ?= $(CHANNEL_FINAL_NETLIST)
TIMING_TOP_SLOW_SPEF     ?= $(TOP_SLOW_SPEF)
TIMING_TOP_FAST_SPEF     ?= $(TOP_FAST_SPEF)
TIMING_CHANNEL_SLOW_SPEF ?= $(CHANNEL_SLOW_SPEF)
TIMING_CHANNEL_FAST_SPEF ?= $(CHANNEL_FAST_SPEF)

# Set to 1 to look at a netlist without wires; the check then fails.
TIMING_NO_PARASITICS     ?=

# The corner files are written first, and a corner file given on the
# command line that is missing fails the script. TIMING_SPEF_RULES is left
# empty when another flow has written the corner files.
TIMING_SPEF_RULES        ?= spef-eq_channel spef-urial_eq

check-flat-timing: $(TIMING_SPEF_RULES)
	$(PYTHON) scripts/check_flat_timing.py --router "$(CHECK_ROUTER)" \
	    --top $(TIMING_TOP_NETLIST) --channel $(TIMING_CHANNEL_NETLIST) \
	    --top-spef slow=$(TIMING_TOP_SLOW_SPEF) --top-spef fast=$(TIMING_TOP_FAST_SPEF) \
	    --channel-spef slow=$(TIMING_CHANNEL_SLOW_SPEF) --channel-spef fast=$(TIMING_CHANNEL_FAST_SPEF) \
	    --sdc constraints/urial_eq.sdc --root-gate $(CHANNEL_ROOT_GATE) --out $(CHECK_BUILD)/flat_timing \
	    $(if $(TIMING_NO_PARASITICS),--no-parasitics)

# ==========================================================================
# Stream handshakes at BIST entry
# ==========================================================================

.PHONY: check-bist-entry gatesim-bist-entry

ENTRY_TOP_NETLIST       ?= $(TOP_FINAL_NETLIST)
ENTRY_CHANNEL_NETLIST   ?= $(CHANNEL_FINAL_NETLIST)
ENTRY_TOP_SLOW_SPEF     ?= $(TOP_SLOW_SPEF)
ENTRY_TOP_FAST_SPEF     ?= $(TOP_FAST_SPEF)
ENTRY_CHANNEL_SLOW_SPEF ?= $(CHANNEL_SLOW_SPEF)
ENTRY_CHANNEL_FAST_SPEF ?= $(CHANNEL_FAST_SPEF)
ENTRY_SPEF_RULES        ?= $(TIMING_SPEF_RULES)

# Port, its flop and its budget in ns. The sources are the flops of the
# condition that sets func_hold.
ENTRY_PORTS   ?= s_axis_tready=u_scheduler.input_ready=3.135 m_axis_tvalid=u_merge.m_axis_tvalid=2.435 \
                 m_axis_tlast=u_merge.m_axis_tlast=2.435 m_axis_tdest[0]=u_merge.m_axis_tdest[0]=2.435 \
                 m_axis_tdest[1]=u_merge.m_axis_tdest[1]=2.435
ENTRY_SOURCES ?= u_mbist.state u_mbist_sync.second_stage
ENTRY_HOLD    ?= u_mbist.func_hold

# Time in ns from a core_rst_n fall within which every stream handshake must
# be at its reset value (interface datasheet, Section 2.1)
ENTRY_RESET_BOUND ?= 10

check-bist-entry: $(ENTRY_SPEF_RULES)
	$(PYTHON) scripts/check_bist_entry.py --router "$(CHECK_ROUTER)" \
	    --top $(ENTRY_TOP_NETLIST) --channel $(ENTRY_CHANNEL_NETLIST) \
	    --top-spef slow=$(ENTRY_TOP_SLOW_SPEF) --top-spef fast=$(ENTRY_TOP_FAST_SPEF) \
	    --channel-spef slow=$(ENTRY_CHANNEL_SLOW_SPEF) --channel-spef fast=$(ENTRY_CHANNEL_FAST_SPEF) \
	    --sdc constraints/urial_eq.sdc $(foreach port,$(ENTRY_PORTS),--port '$(port)') \
	    $(foreach source,$(ENTRY_SOURCES),--source $(source)) --hold $(ENTRY_HOLD) --reset-bound $(ENTRY_RESET_BOUND) \
	    --out $(CHECK_BUILD)/bist_entry

# Testbench, design description and runs with delays, and the core period
# they run at
ENTRY_BENCH   ?= tb/urial_eq_tb.sv
ENTRY_DESIGN  ?= designs/urial_eq.json
ENTRY_TESTS   ?= bist resets
ENTRY_PERIOD  ?= 6.25
ENTRY_TIMEOUT ?= 1800

# Set to 1 to leave the clock pins undelayed; the check then fails.
ENTRY_UNALIGNED ?=

gatesim-bist-entry: $(ENTRY_SPEF_RULES)
	$(PYTHON) scripts/gatesim_bist_entry.py --router "$(CHECK_ROUTER)" \
	    --top $(ENTRY_TOP_NETLIST) --channel $(ENTRY_CHANNEL_NETLIST) \
	    --top-spef $(ENTRY_TOP_SLOW_SPEF) --channel-spef $(ENTRY_CHANNEL_SLOW_SPEF) \
	    --sdc constraints/urial_eq.sdc --design $(ENTRY_DESIGN) --bench $(ENTRY_BENCH) \
	    --monitor tests/budget_trace.sv --wrapper tests/aligned_clocks.sv \
	    $(foreach test,$(ENTRY_TESTS),--test $(test)) --period $(ENTRY_PERIOD) --timeout $(ENTRY_TIMEOUT) \
	    --reset-bound $(ENTRY_RESET_BOUND) \
	    --out $(CHECK_BUILD)/gatesim_bist_entry $(if $(ENTRY_UNALIGNED),--unaligned)

# ==========================================================================
# Functional clear at BIST entry
# ==========================================================================

.PHONY: check-bist-clear

CLEAR_TOP_NETLIST       ?= $(TOP_FINAL_NETLIST)
CLEAR_CHANNEL_NETLIST   ?= $(CHANNEL_FINAL_NETLIST)
CLEAR_TOP_SLOW_SPEF     ?= $(TOP_SLOW_SPEF)
CLEAR_TOP_FAST_SPEF     ?= $(TOP_FAST_SPEF)
CLEAR_CHANNEL_SLOW_SPEF ?= $(CHANNEL_SLOW_SPEF)
CLEAR_CHANNEL_FAST_SPEF ?= $(CHANNEL_FAST_SPEF)
CLEAR_SPEF_RULES        ?= $(TIMING_SPEF_RULES)
CLEAR_CONTAINED         ?= tests/bist_clear_contained.txt
CLEAR_CLASSIFIER        ?= $(CHECK_BUILD)/bist_clear/bist_entry_contained.txt

# Registers by their RTL names. The trees are named by the synchronizer
# stage that drives them, the functional one first.
CLEAR_HOLD   ?= u_mbist.func_hold
CLEAR_STAGES ?= u_func_reset_sync.first_stage u_func_reset_sync.second_stage
CLEAR_TREES  ?= func=u_func_reset_sync.second_stage core=u_core_reset_sync.second_stage \
                apb=u_apb_reset_sync.second_stage

# Values as PIN=VALUE that hold from E to E+1 alone, each checked in that
# cycle by an assertion of the testbench
CLEAR_CASES  ?=

check-bist-clear: $(CLEAR_SPEF_RULES)
	$(PYTHON) scripts/check_bist_clear.py --router "$(CHECK_ROUTER)" \
	    --top $(CLEAR_TOP_NETLIST) --channel $(CLEAR_CHANNEL_NETLIST) \
	    --top-spef slow=$(CLEAR_TOP_SLOW_SPEF) --top-spef fast=$(CLEAR_TOP_FAST_SPEF) \
	    --channel-spef slow=$(CLEAR_CHANNEL_SLOW_SPEF) --channel-spef fast=$(CLEAR_CHANNEL_FAST_SPEF) \
	    --sdc constraints/urial_eq.sdc --hold $(CLEAR_HOLD) $(foreach stage,$(CLEAR_STAGES),--stage $(stage)) \
	    $(foreach tree,$(CLEAR_TREES),--tree $(tree)) --contained $(CLEAR_CONTAINED) \
	    $(foreach case,$(CLEAR_CASES),--entry-case $(case)) \
	    --classifier $(CLEAR_CLASSIFIER) --out $(CHECK_BUILD)/bist_clear

# ==========================================================================
# Delayed set
# ==========================================================================

.PHONY: gls

GLS_TOP_NETLIST       ?= $(TOP_FINAL_NETLIST)
GLS_CHANNEL_NETLIST   ?= $(CHANNEL_FINAL_NETLIST)
GLS_TOP_SLOW_SPEF     ?= $(TOP_SLOW_SPEF)
GLS_TOP_FAST_SPEF     ?= $(TOP_FAST_SPEF)
GLS_CHANNEL_SLOW_SPEF ?= $(CHANNEL_SLOW_SPEF)
GLS_CHANNEL_FAST_SPEF ?= $(CHANNEL_FAST_SPEF)
GLS_SPEF_RULES        ?= $(TIMING_SPEF_RULES)

# RTL and testbench of the release simulated
GLS_DESIGN ?= designs/urial_eq.json
GLS_BENCH  ?= tb/urial_eq_tb.sv

# Corners and bench runs, all by default
GLS_CORNERS ?= slow fast
GLS_TESTS   ?=
GLS_JOBS    ?= 6
GLS_TIMEOUT ?= 900

# Capture patterns a domain in the delayed capture runs; 0 in GLS_SCAN
# leaves the shift and capture runs out
GLS_CAPTURE_PATTERNS ?= 1
GLS_SCAN             ?= 1

# Classes of the timing check violations
GLS_CLASSIFIER   ?= scripts/gls_classes.py
GLS_CROSSINGS    ?=
GLS_CONTAINED    ?= tests/bist_entry_contained.txt tests/core_reset_contained.txt
GLS_CLEAR_LOG    ?= tests/gls_clear_log.sv
GLS_SYNC_LOG     ?= tests/gls_sync_log.sv

# Bad inputs: PORT=NS widens one input's window, CORNER=FILE takes an SDF
# as it stands (see scripts/gls.py damage)
GLS_WIDEN ?=
GLS_SDF   ?=

# Set to 1 to judge the runs of an earlier set again without simulating
GLS_REJUDGE ?=

# Both corners' delays are written side by side, three threads each
GLS_ROUTER ?= $(PNR) -threads 3 -no_splash -exit

gls: $(GLS_SPEF_RULES)
	$(PYTHON) scripts/gls.py --router "$(GLS_ROUTER)" --top $(GLS_TOP_NETLIST) --channel $(GLS_CHANNEL_NETLIST) \
	    --top-slow-spef $(GLS_TOP_SLOW_SPEF) --top-fast-spef $(GLS_TOP_FAST_SPEF) \
	    --channel-slow-spef $(GLS_CHANNEL_SLOW_SPEF) --channel-fast-spef $(GLS_CHANNEL_FAST_SPEF) \
	    --sdc constraints/urial_eq.sdc --design $(GLS_DESIGN) --bench $(GLS_BENCH) --tests tests \
	    --scan-bench tests/scan_shift_tb.sv --capture-bench tests/scan_capture_tb.sv \
	    --capture-patterns $(GLS_CAPTURE_PATTERNS) $(if $(filter 0,$(GLS_SCAN)),--no-scan) \
	    --classifier $(GLS_CLASSIFIER) --crossing-config signoff/urial_eq.toml $(foreach list,$(GLS_CONTAINED),--contained-list $(list)) \
	    --clear-log-module $(GLS_CLEAR_LOG) --sync-log-module $(GLS_SYNC_LOG) \
	    $(if $(GLS_CROSSINGS),--crossings $(GLS_CROSSINGS)) $(foreach corner,$(GLS_CORNERS),--corner $(corner)) \
	    $(foreach test,$(GLS_TESTS),--test $(test)) $(foreach sdf,$(GLS_SDF),--sdf $(sdf)) \
	    $(if $(GLS_WIDEN),--widen $(GLS_WIDEN)) $(if $(GLS_REJUDGE),--rejudge) --jobs $(GLS_JOBS) --timeout $(GLS_TIMEOUT) --out $(CHECK_BUILD)/gls

# Contained checks at a core reset, written from the top's final netlist
.PHONY: core-reset-contained

core-reset-contained:
	$(PYTHON) scripts/core_reset_contained.py --top $(GLS_TOP_NETLIST) --out tests/core_reset_contained.txt

# ==========================================================================
# Power ratios
# ==========================================================================

POWER_TOP_NETLIST     ?= $(TOP_FINAL_NETLIST)
POWER_CHANNEL_NETLIST ?= $(CHANNEL_FINAL_NETLIST)
POWER_TOP_SPEF        ?= $(TOP_PARASITICS)
POWER_CHANNEL_SPEF    ?= $(CHANNEL_PARASITICS)
POWER_NO_PARASITICS   ?=
POWER_BENCH           ?= tb/urial_eq_tb.sv

# Testbench runs behind the three figures
POWER_FULL_TEST       ?= workload
POWER_ONE_TEST        ?= one_channel
POWER_IDLE_TEST       ?= idle

check-power:
	$(PYTHON) scripts/check_power.py --router "$(CHECK_ROUTER)" \
	    --top $(POWER_TOP_NETLIST) --channel $(POWER_CHANNEL_NETLIST) \
	    --top-spef $(POWER_TOP_SPEF) --channel-spef $(POWER_CHANNEL_SPEF) \
	    --bench $(POWER_BENCH) --window tests/power_window.sv \
	    --sdc constraints/urial_eq.sdc --out $(CHECK_BUILD)/power \
	    --test workload=$(POWER_FULL_TEST) --test one_channel=$(POWER_ONE_TEST) --test idle=$(POWER_IDLE_TEST) \
	    $(if $(POWER_NO_PARASITICS),--no-parasitics)

# ==========================================================================
# Combined IR drop
# ==========================================================================

IR_CHANNEL_REPORT ?= $(CHANNEL_SIGNOFF_OUT)/report.json
IR_TOP_REPORT     ?= $(TOP_SIGNOFF_OUT)/report.json

check-ir:
	$(PYTHON) scripts/check_ir.py --channel $(IR_CHANNEL_REPORT) --top $(IR_TOP_REPORT) --out $(CHECK_BUILD)/ir

# ==========================================================================
# Drop map of the top
# ==========================================================================

.PHONY: drop-map

DROP_MAP_VDD   ?= $(TOP_SIGNOFF_OUT)/ir/VDD.voltage.csv
DROP_MAP_VSS   ?= $(TOP_SIGNOFF_OUT)/ir/VSS.voltage.csv
DROP_MAP_DEF   ?= $(TOP_FINAL_DEF)
DROP_MAP_LEF   ?= $(URIAL_CHANNEL_LEF)
DROP_MAP_SCALE ?= 10
DROP_MAP_TITLE ?= URIAL_EQ STATIC DROP
DROP_MAP_OUT   ?= doc/urial_eq_drop_map.png

# The scale stays fixed, so that maps of two runs compare.
drop-map:
	$(PYTHON) scripts/drop_map.py --vdd $(DROP_MAP_VDD) --vss $(DROP_MAP_VSS) \
	    --def $(DROP_MAP_DEF) --master eq_channel --lef $(DROP_MAP_LEF) --sources signoff/urial_eq.toml \
	    --scale-mv $(DROP_MAP_SCALE) --title "$(DROP_MAP_TITLE)" --out $(DROP_MAP_OUT)

# ==========================================================================
# Spare group pictures and tables
# ==========================================================================

.PHONY: spare-maps spare-table

SPARE_CHANNEL_DEF  ?= $(CHANNEL_FINAL_DEF)
SPARE_TOP_DEF      ?= $(TOP_FINAL_DEF)
SPARE_CHANNEL_LEFS ?= $(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS)
SPARE_TOP_LEFS     ?= $(URIAL_CELL_LEF) $(URIAL_SRAM_LEFS) $(URIAL_CHANNEL_LEF)
SPARE_DOC          ?= doc

spare-maps:
	$(PYTHON) scripts/spare_map.py --def $(SPARE_CHANNEL_DEF) $(foreach lef,$(SPARE_CHANNEL_LEFS),--lef $(lef)) \
	    --title "EQ_CHANNEL SPARE GROUPS" --out $(SPARE_DOC)/eq_channel_spares.png
	$(PYTHON) scripts/spare_map.py --def $(SPARE_TOP_DEF) $(foreach lef,$(SPARE_TOP_LEFS),--lef $(lef)) \
	    --title "URIAL_EQ SPARE GROUPS" --out $(SPARE_DOC)/urial_eq_spares.png

# The top's DEF also gives the placement of the partition's copies.
spare-table:
	$(PYTHON) scripts/spare_table.py --channel-def $(SPARE_CHANNEL_DEF) --top-def $(SPARE_TOP_DEF) \
	    $(foreach lef,$(sort $(SPARE_CHANNEL_LEFS) $(SPARE_TOP_LEFS)),--lef $(lef)) --out $(SPARE_DOC)/spare_cells.rst

# ==========================================================================
# Memory BIST on the netlists
# ==========================================================================

BIST_TOP_NETLIST     ?= $(TOP_FINAL_NETLIST)
BIST_CHANNEL_NETLIST ?= $(CHANNEL_FINAL_NETLIST)
BIST_BENCH           ?= tb/urial_eq_tb.sv

check-bist:
	$(PYTHON) scripts/check_bist.py --top $(BIST_TOP_NETLIST) --channel $(BIST_CHANNEL_NETLIST) \
	    --bench $(BIST_BENCH) --monitor tests/bist_monitor.sv --out $(CHECK_BUILD)/bist

# ==========================================================================
# Utilization, channels and spare groups
# ==========================================================================

FLOORPLAN_CHANNEL_DEF ?= $(CHANNEL_FINAL_DEF)
FLOORPLAN_TOP_DEF     ?= $(TOP_FINAL_DEF)
FLOORPLAN_CHANNEL_LEF ?= $(URIAL_CHANNEL_LEF)

# ECO patch reports, whose spares may leave their ties
FLOORPLAN_CHANNEL_USED ?=
FLOORPLAN_TOP_USED     ?=

# Set to 1 to run the checks on damaged copies of both DEFs instead
FLOORPLAN_SELF_TEST   ?=

check-floorplan:
	$(PYTHON) scripts/check_final_floorplan.py --channel-def $(FLOORPLAN_CHANNEL_DEF) --top-def $(FLOORPLAN_TOP_DEF) \
	    --channel-settings flow/eq_channel/settings.mk --top-settings flow/urial_eq/settings.mk \
	    --spare-settings flow/spares.mk \
	    --channel-lef $(FLOORPLAN_CHANNEL_LEF) $(foreach lef,$(CHANNEL_CELL_LEF) $(CHANNEL_MACRO_LEFS),--lef $(lef)) \
	    $(if $(FLOORPLAN_CHANNEL_USED),--channel-used $(FLOORPLAN_CHANNEL_USED)) \
	    $(if $(FLOORPLAN_TOP_USED),--top-used $(FLOORPLAN_TOP_USED)) \
	    $(if $(FLOORPLAN_SELF_TEST),--self-test)

# ==========================================================================
# Drawing grid outside the kit's macros
# ==========================================================================

# The kit's SRAM layouts hold pin shapes off the 5 nm grid, and the sign-off
# command checks inside a partition at the top unless the partition's own
# run passed the same rules on the same GDS. This check reads the merged
# top GDS whatever the sign-off runs took as black boxes. Shown to fail
# with OFFGRID_MACROS empty, which counts the SRAMs' shapes too.
.PHONY: check-offgrid

OFFGRID_GDS    ?= build/urial_eq/final/urial_eq.gds
OFFGRID_MACROS ?= RM_IHPSG13_1P_*

check-offgrid: $(OFFGRID_GDS)
	@mkdir -p $(CHECK_BUILD)/offgrid
	klayout -b -r scripts/check_offgrid.py -rd gds=$(OFFGRID_GDS) -rd macros="$(OFFGRID_MACROS)" \
	    -rd report=$(CHECK_BUILD)/offgrid/report.txt

# ==========================================================================
# Stricter antenna check of the partition alone
# ==========================================================================

# The top's stricter deck and limit on the partition's own GDS. A report
# left from an earlier run is removed first, so that a deck that stops
# leaves none to be judged. Shown to fail on a GDS of one gate under a
# 149 um Metal2 wire (ratio 299.6).
CHANNEL_ANTENNA_GDS ?= build/eq_channel/final/eq_channel.gds
CHANNEL_ANTENNA_OUT ?= $(CHECK_BUILD)/antenna_eq_channel

check-antenna-eq_channel: $(URIAL_ANTENNA_DECK) $(CHANNEL_ANTENNA_GDS)
	@mkdir -p $(CHANNEL_ANTENNA_OUT)
	@rm -f $(CHANNEL_ANTENNA_OUT)/eq_channel.lyrdb $(CHANNEL_ANTENNA_OUT)/verdict.txt
	klayout -b -r $(URIAL_ANTENNA_DECK) -rd input=$(abspath $(CHANNEL_ANTENNA_GDS)) -rd topcell=eq_channel \
	    -rd report=$(abspath $(CHANNEL_ANTENNA_OUT))/eq_channel.lyrdb -rd report_ratio=$(URIAL_ANTENNA_MARKED) \
	    -rd threads=$(THREADS) \
	    > $(CHANNEL_ANTENNA_OUT)/deck.log 2>&1 || { tail -20 $(CHANNEL_ANTENNA_OUT)/deck.log; echo "FAIL antenna: the deck stopped"; exit 1; }
	@$(PYTHON) $(URIAL_FLOW)/antenna.py judge $(CHANNEL_ANTENNA_OUT)/eq_channel.lyrdb \
	    --rules $(URIAL_KIT_DECKS)/sg13g2_tech_default.json --limit $(URIAL_ANTENNA_LIMIT) \
	    > $(CHANNEL_ANTENNA_OUT)/verdict.txt; status=$$?; cat $(CHANNEL_ANTENNA_OUT)/verdict.txt; exit $$status

# ==========================================================================
# All scripts
# ==========================================================================

# The stricter antenna deck on the top's GDS comes last, since it takes
# about a quarter of an hour.
CHECK_SCRIPTS := check-scan check-capture check-xprop check-flat-timing check-bist-entry check-bist-clear gls \
                 check-power check-ir check-bist check-floorplan check-lead-eq_channel check-lead-urial_eq \
                 check-offgrid check-antenna-urial_eq check-antenna-eq_channel

# Every script runs, whatever the others gave, and the summary fails if any
# of them failed.
check-scripts:
	@failed=""; \
	for target in $(CHECK_SCRIPTS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-scripts:$$failed"; exit 1; fi; \
	echo "PASS check-scripts"
