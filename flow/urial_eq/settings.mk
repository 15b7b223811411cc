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
export URIAL_FAST_LIBS           =  $(call urial_corner_libs,fast)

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
URIAL_CORNERS                    =  slow typ fast
# The partition's final views replace the top's own once they are marked
# ready. Until then the top is built on views of the latest database.
URIAL_FINAL_VIEWS                =  build/eq_channel/abstract
URIAL_VIEWS                      =  $(if $(wildcard $(URIAL_FINAL_VIEWS)/READY),$(URIAL_FINAL_VIEWS),$(URIAL_ABSTRACT))
export URIAL_CHANNEL_LEF         =  $(URIAL_VIEWS)/eq_channel.lef
export URIAL_CHANNEL_LIB         =  $(URIAL_VIEWS)/eq_channel_slow.lib
export URIAL_CHANNEL_FAST_LIB    =  $(URIAL_VIEWS)/eq_channel_fast.lib
export URIAL_CHANNEL_GDS         =  build/eq_channel/final/eq_channel.gds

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

export URIAL_MIN_LAYER           =  Metal2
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
export URIAL_CASE_PORTS          =  scan_en test_mode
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
# TopMetal1 pairs of 4 um, ten to a partition pitch (84 um). With straps
# of 2.2 um on a 75.6 um pitch only one strap a rail stood in a channel,
# and the band dropped 1.9% on VDD. Pairs of 10 um took so many via stacks
# that global routing overflowed on Metal2 and Metal4, and their west strap
# lay within 8 um of the partition, where it got no vias below the band.
export URIAL_TM1_WIDTH           =  4.0
export URIAL_TM1_SPACING         =  4.0
export URIAL_TM1_PER_CHANNEL     =  10
# Each channel between partitions holds one pair of its own, 12 um a
# strap, three times the band's, which leaves about 6 um to either
# partition in the 40 um channel. At 15 um (3 um left) the grid builder
# cut the straps off below the band.
export URIAL_CHANNEL_TM1_WIDTH   =  12.0
# Cuts across a rail's via stack to TopMetal1, kept narrow so that the
# stacks leave Metal2 to Metal4 tracks free under the straps
export URIAL_RAIL_VIA_COLUMNS    =  2
export URIAL_TM2_WIDTH           =  10.0
export URIAL_TM2_PITCH           =  40.0
export URIAL_TM2_OFFSET          =  10.0
export URIAL_BUFFER_M5_PITCH     =  20.0
export URIAL_FEED_POINTS         =  5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
export URIAL_PLACE_DENSITY       =  0.60
export URIAL_PARTITION_RESETS    =  core_rst_n func_rst_n
export URIAL_RESET_BUFFER        =  sg13g2_buf_16
export URIAL_PLACE_SEED          =  1
# Spare groups: by unit as register prefix:groups, then some spread evenly
# along the band, which starts this far above the partitions
export URIAL_SPARE_UNITS         =  u_regs:4 u_scheduler:4 u_merge:4
export URIAL_SPARE_EVEN          =  4
export URIAL_SPARE_BAND_CLEARANCE = 30
export URIAL_REPORT_PATHS        =  10

# --------------------------------------------------------------------------
# Clock tree and repair
# --------------------------------------------------------------------------
export URIAL_DONT_USE            =  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Liberty's fanout limit of 8 holds on clock nets too.
export URIAL_CTS_CLUSTER_SIZE    =  8
export URIAL_CTS_BUFFERS         =  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export URIAL_CTS_ROOT_BUFFER     =  sg13g2_buf_16
export URIAL_CTS_LEAF_BUFFER     =  sg13g2_buf_4
export URIAL_CTS_BRANCH_BUFFER   =  sg13g2_buf_8
export URIAL_CTS_TREE_PATTERN    =  sg13g2_buf_*
export URIAL_CTS_MAX_SKEW        =  0.15
export URIAL_SRAM_CLOCK_PINS     =  A_CLK A_BIST_CLK
# Delay cells at the partitions' clock pins, chosen so that each one's flops,
# by the mean arrival in the files shipped with its views, meet the mean of
# the top's registers
export URIAL_CLOCK               =  core_clk
export URIAL_CHANNEL_CLOCK_slow  =  $(URIAL_VIEWS)/eq_channel_slow_clock.txt
export URIAL_CHANNEL_CLOCK_fast  =  $(URIAL_VIEWS)/eq_channel_fast_clock.txt
export URIAL_BALANCE_CELLS       =  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 \
                                    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export URIAL_BALANCE_TRIES       =  6
# Taps this near the driver only: a tap at the root, 1,000 um away, was
# reckoned 0.14 ns later than its routed wire gave
export URIAL_BALANCE_REACH       =  400
# The buffer that drives each partition's clock pin, as the partition's
# figures assume
export URIAL_PARTITION_CLOCK_DRIVER = $(CHANNEL_CLOCK_DRIVER)
# Derates of the constraints, which scale late and early arrivals back to
# the midway figures that the port budgets count from
export URIAL_LATE_DERATE         =  1.05
export URIAL_EARLY_DERATE        =  0.95
# Aimed long: placement estimates put a branch's lead up to 0.15 ns above
# the extracted one, and the ECO adds a delay cell at the clock pins that
# centres the lead in the 0.44 to 0.76 ns window on extracted wires.
export URIAL_SRAM_LEAD           =  0.78
export URIAL_SRAM_AIM_MIN        =  0.6
export URIAL_SRAM_AIM_MAX        =  0.76
# A buffer trimmed to 0.760 to 0.780 ns read 0.774 ns on the final extraction
export URIAL_SRAM_TRIM_GUARD     =  0.03
export URIAL_BRANCH_TRIM_CELLS   =  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 \
                                    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Taps within 900 um of the buffers arrive too late for a lead above
# 0.56 ns, so the branch may start up to 1,500 um away, nearer the root.
export URIAL_BRANCH_REACH        =  1500
# Taps tried for a branch, and the miss of the target that ends the search.
# Release 1.1 tried 12 within 0.05 ns and kept a lead 0.09 ns short.
export URIAL_BRANCH_TRIES        =  30
export URIAL_BRANCH_TOLERANCE    =  0.02
# Hold uncertainty at the output buffers' clock pins, 0.1 ns over the
# clock's own
export URIAL_SRAM_HOLD_UNCERTAINTY = 0.15
export URIAL_SETUP_MARGIN        =  0.1
export URIAL_SLEW_MARGIN         =  20
export URIAL_HOLD_MARGIN         =  0.03
export URIAL_DIODE               =  sg13g2_antennanp

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export URIAL_ROUTE_ADJUSTMENTS   =  Metal2 0.3 Metal3 0.0 Metal4 0.05 Metal5 0.0 TopMetal1 0.15
export URIAL_KEEPOUT_LAYERS      =  Metal2 Metal3 Metal4 Metal5 TopMetal1
export URIAL_PIN_EDGE            =  2
export URIAL_ROUTE_SETUP_LIMIT   =  0.1
export URIAL_ROUTE_ITERATIONS    =  64
# Margin of the router's antenna repair below the kit's ratio of 200. On
# release 1.1's worst net the router read 199.1 where the stricter deck read
# 199.8, so 25% (150) keeps the stricter ratio under 180.
export URIAL_ANTENNA_MARGIN      =  25
export URIAL_GRT_ANTENNA_MARGIN  =  40
export URIAL_ROUTE_THREADS       =  8

# --------------------------------------------------------------------------
# ECO and final database
# --------------------------------------------------------------------------
# Extraction with the kit's rules and resistance per cut, as sign-off
# extracts. The platform's rules gave 0.38 ns of slew on a 930 um net where
# sign-off read 1.27 ns.
export URIAL_RC_RULES            =  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export URIAL_CUT_RESISTANCES     =  Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
# Sign-off extracts the slow corner about 11% above nominal, which cost the
# functional reset's path into u_chan3 0.13 ns. With the slower cells of
# revision 0.1.4, a merge path that kept 0.15 ns here missed by 0.014 ns
# at sign-off, so the ECO keeps 0.3 ns.
export URIAL_ECO_SETUP_MARGIN    =  0.3
export URIAL_ECO_HOLD_MARGIN     =  0.0
# Inputs timed against the core clock, and their hold margin in the ECO
export URIAL_CORE_INPUTS         =  s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser[*] m_axis_tready
export URIAL_ECO_INPUT_HOLD_MARGIN = 0.1
# Delay cells of output buffers, largest first, and the hold slack that
# each one keeps when it is made smaller
export URIAL_OUTPUT_SHRINK       =  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export URIAL_OUTPUT_HOLD_KEEP    =  0.1
# Two slew buffers behind the new antenna diodes read 1.043 and 1.034 ns
# at sign-off against 1 ns with a margin of 10%.
export URIAL_ECO_SLEW_MARGIN     =  20
export URIAL_FILL_CELLS          =  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# --------------------------------------------------------------------------
# GDS and sign-off
# --------------------------------------------------------------------------
export URIAL_LAYER_MAP           =  $(URIAL_PLATFORM)/sg13g2.map
export URIAL_CELL_GDS            =  $(URIAL_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export URIAL_SRAM_GDS            =  $(foreach m,$(URIAL_SRAMS),$(URIAL_KIT)/sg13g2_sram/gds/$(m).gds)
URIAL_CHANNEL_REPORT             =  build/signoff_eq_channel/report.json
# Minutes to wait for the partition's own sign-off run
URIAL_SIGNOFF_WAIT               =  240

# --------------------------------------------------------------------------
# Stricter antenna check
# --------------------------------------------------------------------------
URIAL_KIT_DECKS                  =  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
URIAL_ANTENNA_GDS                ?= $(URIAL_BUILD)/final/urial_eq.gds
URIAL_ANTENNA_OUT                ?= $(URIAL_BUILD)/antenna
# Highest metal ratio that may stand: the kit's rule of 200 with a tenth of
# it in hand
URIAL_ANTENNA_LIMIT              ?= 180
