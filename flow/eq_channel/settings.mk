# ==========================================================================
# settings.mk
# Layout settings of eq_channel by flow stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and inputs
# --------------------------------------------------------------------------
export CHANNEL_DESIGN              = eq_channel
export EQ_CHANNEL_BUILD            = build/eq_channel
export CHANNEL_NETLIST            ?= build/synth/eq_channel/eq_channel.v
export CHANNEL_SDC_FILE           ?= constraints/eq_channel.sdc

export CHANNEL_PLATFORM_DIR        = $(FLOW_HOME)/platforms/ihp-sg13g2
export CHANNEL_SRAM_DIR            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CHANNEL_SRAM_MASTERS        = RM_IHPSG13_1P_256x32_c2_bm_bist \
                                     RM_IHPSG13_1P_256x48_c2_bm_bist \
                                     RM_IHPSG13_1P_256x64_c2_bm_bist
# Standard-cell Liberty of the PDK (revision 0.1.4), which every step of
# both levels and sign-off read. The layout flow's own copy is 0.1.3. The
# technology and cell LEF stay the flow's, which sign-off's routing check
# reads.
export CHANNEL_CELL_LIB_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CHANNEL_TECH_LEF            = $(CHANNEL_PLATFORM_DIR)/lef/sg13g2_tech.lef
export CHANNEL_CELL_LEF            = $(CHANNEL_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CHANNEL_MACRO_LEFS          = $(foreach m,$(CHANNEL_SRAM_MASTERS),$(CHANNEL_SRAM_DIR)/lef/$(m).lef)
export CHANNEL_SLOW_LIBS           = $(CHANNEL_CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                                     $(foreach m,$(CHANNEL_SRAM_MASTERS),$(CHANNEL_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export CHANNEL_TYP_LIBS            = $(CHANNEL_CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                                     $(foreach m,$(CHANNEL_SRAM_MASTERS),$(CHANNEL_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CHANNEL_FAST_LIBS           = $(CHANNEL_CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                     $(foreach m,$(CHANNEL_SRAM_MASTERS),$(CHANNEL_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CHANNEL_RC_SETTINGS         = $(CHANNEL_PLATFORM_DIR)/setRC.tcl
# Via resistance in ohm a cut, as the kit's sign-off extraction takes it
export CHANNEL_VIA_RESISTANCE      = Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
export CHANNEL_DONT_USE_CELLS      = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
export CHANNEL_DIE_AREA            = 0 0 800.16 1338.12
export CHANNEL_CORE_AREA           = 2.40 3.78 797.76 1334.34
export CHANNEL_PLACE_SITE          = CoreSite
export CHANNEL_CORE_UTILIZATION    = 56

# Macro strips by master: correction on the west, segment buffer north-east,
# FIR coefficients south-east
export CHANNEL_MACRO_WEST          = RM_IHPSG13_1P_256x64_c2_bm_bist
export CHANNEL_MACRO_EAST_NORTH    = RM_IHPSG13_1P_256x32_c2_bm_bist
export CHANNEL_MACRO_EAST_SOUTH    = RM_IHPSG13_1P_256x48_c2_bm_bist
export CHANNEL_MACRO_HALO          = 20

# Track pitches in x and y for Metal1 to Metal5
export CHANNEL_TRACK_PITCH_X       = 0.48
export CHANNEL_TRACK_PITCH_Y       = 0.42

export CHANNEL_MIN_ROUTING_LAYER   = Metal1
export CHANNEL_MAX_ROUTING_LAYER   = Metal5
export CHANNEL_PIN_LAYER_VER       = Metal4
export CHANNEL_PIN_LAYER_HOR       = Metal3

# North-edge pin groups, west to east, as x ranges in um
export CHANNEL_PIN_GROUPS          = test bist cfg clock smp seg
export CHANNEL_PINS_test           = test_mode scan_en scan_in* scan_out*
export CHANNEL_PINS_bist           = bist_*
export CHANNEL_PINS_cfg            = cfg_*
export CHANNEL_PINS_clock          = core_clk core_rst_n func_rst_n
export CHANNEL_PINS_smp            = smp_* busy
export CHANNEL_PINS_seg            = seg_* wake
export CHANNEL_PIN_SPAN_test       = 150 180
export CHANNEL_PIN_SPAN_bist       = 185 235
export CHANNEL_PIN_SPAN_cfg        = 240 390
export CHANNEL_PIN_SPAN_clock      = 395 405
export CHANNEL_PIN_SPAN_smp        = 410 470
export CHANNEL_PIN_SPAN_seg        = 480 650

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
export CHANNEL_SCAN_CHAINS         = 4
export CHANNEL_SCAN_ENABLE         = scan_en
export CHANNEL_SCAN_IN             = scan_in
export CHANNEL_SCAN_OUT            = scan_out
export CHANNEL_SCAN_FLOP_MAP       = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                                     sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                                     sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                                     sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export CHANNEL_SCAN_SYNC_FIRST     = *first_stage*
export CHANNEL_SCAN_ROOT_CLOCK     = core_clk
export CHANNEL_SCAN_STRIP_HEIGHT   = 30

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
export CHANNEL_PDN_PIN_LAYER       = TopMetal1
export CHANNEL_PDN_RAIL_WIDTH      = 0.44
export CHANNEL_PDN_M5_WIDTH        = 1.6
export CHANNEL_PDN_M5_PITCH        = 45.36
export CHANNEL_PDN_M5_OFFSET       = 9.45
export CHANNEL_PDN_TM1_WIDTH       = 3.6
export CHANNEL_PDN_TM1_PITCH       = 45.6
export CHANNEL_PDN_TM1_OFFSET      = 12.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export CHANNEL_PLACE_DENSITY       = 0.62
export CHANNEL_PLACE_SEED          = 1
export CHANNEL_REPORT_PATHS        = 10

# Spare groups, one for each 150 x 150 um of logic between the SRAM strips,
# spread evenly over that area, clocked from the root gate's output
export CHANNEL_SPARE_GROUPS        = 32
export CHANNEL_SPARE_CLOCK_STOP    = $(CHANNEL_ROOT_GATE)

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
# Repair runs in the merged mode, so shift paths get hold repair too
export CHANNEL_CORNERS             = slow fast
export CHANNEL_REPAIR_MODE         = merged
export CHANNEL_CLOCK               = core_clk
# The top's buffer at the clock pin, which the flops' mean arrival shipped
# with the views assumes, since the root gate's delay follows its slew
export CHANNEL_CLOCK_DRIVER        = sg13g2_buf_16
export CHANNEL_ROOT_GATE           = u_clock_gate.u_gate
export CHANNEL_CTS_CLUSTER_SIZE    = 8
export CHANNEL_CTS_MAX_SKEW        = 0.15
# Cells that can delay the clock of the root gate's enable register
export CHANNEL_ENABLE_DELAY_CELLS  = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 \
                                     sg13g2_dlygate4sd3_1

# Macro clock branches as count:buffer, and the lead over the facing flops
export CHANNEL_SRAM_CLOCK_PINS     = A_CLK A_BIST_CLK
export CHANNEL_SRAM_BRANCHES       = 1:sg13g2_buf_8 1:sg13g2_buf_16 2:sg13g2_buf_8 2:sg13g2_buf_16 3:sg13g2_buf_8 3:sg13g2_buf_16
export CHANNEL_SRAM_LEAD           = 0.68
# The specification's window is 0.4 to 0.8 ns; a tenth of it is kept in hand
export CHANNEL_SRAM_LEAD_MIN       = 0.44
export CHANNEL_SRAM_LEAD_MAX       = 0.76
# Extracted leads above the upper half of the window, 0.6 to 0.76 ns, get
# a delay cell at the macro's clock pins in the ECO
export CHANNEL_SRAM_AIM_MIN        = 0.6
export CHANNEL_SRAM_AIM_MAX        = 0.76
# Leads left within the guard of 0.76 ns moved up to 0.007 ns past it on
# the final extraction.
export CHANNEL_SRAM_TRIM_GUARD     = 0.03
# Strong buffers only, since the two clock pins load a weak cell heavily
export CHANNEL_SRAM_TRIM_CELLS     = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

export CHANNEL_PORT_BUFFER         = sg13g2_buf_4
export CHANNEL_SETUP_MARGIN        = 0.2
export CHANNEL_HOLD_MARGIN         = 0.1

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
export CHANNEL_MIN_CLOCK_LAYER     = Metal2
export CHANNEL_LAYER_ADJUSTMENTS   = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
# Strip along each SRAM pin edge, um to either side, and its Metal2 cut
export CHANNEL_PIN_STRIP           = 8
export CHANNEL_PIN_STRIP_CUT       = 0.9
export CHANNEL_ROUTED_SETUP_MARGIN = 0.05
export CHANNEL_DIODE_CELL          = sg13g2_antennanp
export CHANNEL_ANTENNA_MARGIN      = 30
export CHANNEL_ROUTE_SETUP_FLOOR   = -0.1

# --------------------------------------------------------------------------
# Detailed routing and fill
# --------------------------------------------------------------------------
export CHANNEL_FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export CHANNEL_ROUTE_THREADS       = 8
export CHANNEL_ANTENNA_ROUNDS      = 3

# --------------------------------------------------------------------------
# ECO and final
# --------------------------------------------------------------------------
export CHANNEL_RC_RULES            = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export CHANNEL_EXTRACT_TOOL        = openroad
export CHANNEL_EXTRACT_THREADS     = 4
export CHANNEL_ECO_ROUNDS          = 2
export CHANNEL_ECO_HOLD_MARGIN     = 0.05
# Rows by which each round moves the cells at a router marker apart
export CHANNEL_ECO_SPREAD_ROWS     = 2
export CHANNEL_ECO_SPREAD_ROUNDS   = 3
export CHANNEL_ECO_ROUTE_ITERATIONS = 64
# Area for the spares: the utilization, spares included, stays 0.05% below
# the 56% that fixed the outline. Cells are downsized only where they keep
# 0.5 ns of setup slack. The outline of the 160 MHz grade holds all 32
# spare groups, so none may be taken out.
export CHANNEL_UTILIZATION_TARGET  = 55.95
export CHANNEL_DOWNSIZE_SLACK      = 0.5
export CHANNEL_DOWNSIZE_MAX_SLEW   = 0.85
export CHANNEL_SPARE_GROUPS_MIN    = 32
# Tie cells of one kind within 30 um share one, up to seven pins
export CHANNEL_TIE_CELLS           = sg13g2_tiehi sg13g2_tielo
export CHANNEL_TIE_FANOUT          = 7
export CHANNEL_TIE_REACH           = 30

# --------------------------------------------------------------------------
# Parasitics by corner
# --------------------------------------------------------------------------
# Capacitance factor over the nominal extraction, resistance kept, as
# sign-off derives its slow (max RC) and fast (min RC) corners
export CHANNEL_RC_CORNERS          = slow fast
export CHANNEL_CAP_SCALE_slow      = 1.12
export CHANNEL_CAP_SCALE_fast      = 0.88

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
export CHANNEL_GDS_TOOL            = klayout
export CHANNEL_KLAYOUT_TECH        = $(CHANNEL_PLATFORM_DIR)/sg13g2.lyt
export CHANNEL_GDS_MAP             = $(CHANNEL_PLATFORM_DIR)/sg13g2.map
export CHANNEL_CELL_GDS            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export CHANNEL_MACRO_GDS           = $(foreach m,$(CHANNEL_SRAM_MASTERS),$(CHANNEL_SRAM_DIR)/gds/$(m).gds)
