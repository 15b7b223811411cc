# ==========================================================================
# settings.mk
# Layout settings of urial_eq by flow stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and inputs
# --------------------------------------------------------------------------
export URIAL_BUILD               =  build/urial_eq
export URIAL_NETLIST             ?= build/synth/urial_eq/urial_eq.v
export URIAL_SDC                 ?= constraints/urial_eq.sdc

export URIAL_PLATFORM            =  $(FLOW_HOME)/platforms/ihp-sg13g2
export URIAL_KIT                 =  $(PDK_ROOT)/ihp-sg13g2/libs.ref
export URIAL_TECH_LEF            =  $(URIAL_PLATFORM)/lef/sg13g2_tech.lef
export URIAL_CELL_LEF            =  $(URIAL_PLATFORM)/lef/sg13g2_stdcell.lef
export URIAL_SRAMS               =  RM_IHPSG13_1P_256x32_c2_bm_bist \
                                    RM_IHPSG13_1P_256x48_c2_bm_bist \
                                    RM_IHPSG13_1P_256x64_c2_bm_bist
export URIAL_SRAM_LEFS           =  $(foreach m,$(URIAL_SRAMS),$(URIAL_KIT)/sg13g2_sram/lef/$(m).lef)
export URIAL_RC_SETTINGS         =  $(URIAL_PLATFORM)/setRC.tcl

# Liberty by corner, standard cells first
URIAL_CELL_LIB_slow              =  sg13g2_stdcell_slow_1p08V_125C
URIAL_CELL_LIB_typ               =  sg13g2_stdcell_typ_1p20V_25C
URIAL_CELL_LIB_fast              =  sg13g2_stdcell_fast_1p32V_m40C
URIAL_SRAM_CORNER_slow           =  slow_1p08V_125C
URIAL_SRAM_CORNER_typ            =  typ_1p20V_25C
URIAL_SRAM_CORNER_fast           =  fast_1p32V_m55C
urial_corner_libs                =  $(URIAL_KIT)/sg13g2_stdcell/lib/$(URIAL_CELL_LIB_$(1)).lib \
                                    $(foreach m,$(URIAL_SRAMS),$(URIAL_KIT)/sg13g2_sram/lib/$(m)_$(URIAL_SRAM_CORNER_$(1)).lib)

export URIAL_SLOW_LIBS           =  $(call urial_corner_libs,slow)

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------
# The latest partition database wins: floorplan, placement, then routing.
URIAL_CHANNEL_STAGES             =  build/eq_channel/3_pdn.odb \
                                    build/eq_channel/5_dpl.odb \
                                    build/eq_channel/final/eq_channel.odb
export URIAL_CHANNEL_DB          ?= $(lastword $(wildcard $(URIAL_CHANNEL_STAGES)))
export URIAL_CHANNEL_SDC         =  constraints/eq_channel.sdc
export URIAL_CHANNEL_TREE        =  $(if $(findstring final,$(URIAL_CHANNEL_DB)),1,0)
export URIAL_ABSTRACT            =  $(URIAL_BUILD)/abstract
export URIAL_CHANNEL_LEF         =  $(URIAL_ABSTRACT)/eq_channel.lef
export URIAL_CHANNEL_LIB         =  $(URIAL_ABSTRACT)/eq_channel_slow.lib
URIAL_CORNERS                    =  slow typ fast

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
export URIAL_PLACE_SITE          =  CoreSite
export URIAL_DIE_MARGIN          =  20
export URIAL_CHANNEL_GAP         =  40
# The top's own logic came out at 18,600 cells rather than 12,000, so the
# band is 60 um taller than first planned.
export URIAL_BAND_HEIGHT         =  300
export URIAL_ROW_CLEARANCE       =  10
export URIAL_BUFFER_MASTER       =  RM_IHPSG13_1P_256x64_c2_bm_bist
export URIAL_BUFFER_OWNER        =  u_merge
export URIAL_BUFFER_HALO         =  20
# Per-channel boundary registers of the scheduler and the merge, fenced
# into a strip of the band above their partition, as module:register prefix
export URIAL_FENCE_HEIGHT        =  20
export URIAL_FENCE_CELLS         =  u_scheduler.g_channel:channel_ \
                                    u_scheduler.g_channel:wake_count \
                                    u_merge.g_channel:near_
export URIAL_TRACK_PITCH_X       =  0.48
export URIAL_TRACK_PITCH_Y       =  0.42
export URIAL_GRID_X              =  3.36
export URIAL_GRID_Y              =  3.78

export URIAL_MIN_LAYER           =  Metal1
export URIAL_MAX_LAYER           =  TopMetal1
export URIAL_PIN_LAYER_VER       =  Metal4
export URIAL_PIN_LAYER_HOR       =  Metal3

# Port groups: edge, then the span along it as fractions of the edge
export URIAL_PIN_GROUPS          =  stream_in stream_out apb test clock
export URIAL_PINS_stream_in      =  s_axis_*
export URIAL_PINS_stream_out     =  m_axis_*
export URIAL_PINS_apb            =  apb_p*
export URIAL_PINS_test           =  test_mode scan_en scan_in* scan_out* mbist_*
export URIAL_PINS_clock          =  core_clk core_rst_n apb_clk apb_rst_n
export URIAL_PIN_SIDE_stream_in  =  left
export URIAL_PIN_SIDE_stream_out =  right
export URIAL_PIN_SIDE_apb        =  top
export URIAL_PIN_SIDE_test       =  top
export URIAL_PIN_SIDE_clock      =  top
export URIAL_PIN_SPAN_apb        =  0.28 0.41
export URIAL_PIN_SPAN_test       =  0.42 0.48
export URIAL_PIN_SPAN_clock      =  0.49 0.51

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
export URIAL_SCAN_ENABLE         =  scan_en
export URIAL_SCAN_IN             =  scan_in
export URIAL_SCAN_OUT            =  scan_out
export URIAL_SCAN_FLOP_MAP       =  sg13g2_dfrbp_1:sg13g2_sdfrbp_1 \
                                    sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 \
                                    sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export URIAL_CLOCK_GATE          =  sg13g2_slgcp_1
export URIAL_SYNC_FIRST          =  *first_stage*
# Top chains as clock:bits of the scan ports
export URIAL_SCAN_CHAINS         =  core_clk:16 core_clk:17 core_clk:18 apb_clk:19
# Partition chains: scan port bit of partition p, chain c is 4p + c
export URIAL_CHANNEL_CHAINS      =  4
export URIAL_SCAN_STRIP          =  30

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
export URIAL_RAIL_WIDTH          =  0.44
export URIAL_M5_WIDTH            =  2.2
export URIAL_M5_PITCH            =  37.8
# Metal5 straps stand midway between two rails, clear of the pads of the
# rails' via stacks.
export URIAL_M5_OFFSET           =  9.45
export URIAL_TM1_WIDTH           =  2.2
export URIAL_TM1_PITCH           =  75.6
export URIAL_TM1_OFFSET          =  13.6
export URIAL_TM2_WIDTH           =  10.0
export URIAL_TM2_PITCH           =  40.0
export URIAL_TM2_OFFSET          =  10.0
export URIAL_BUFFER_M5_PITCH     =  20.0
export URIAL_FEED_POINTS         =  5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export URIAL_PLACE_DENSITY       =  0.60
export URIAL_PLACE_SEED          =  1
export URIAL_REPORT_PATHS        =  10
