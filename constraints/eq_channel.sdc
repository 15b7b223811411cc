# ==========================================================================
# eq_channel.sdc
# Timing constraints of the channel partition
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# capture is the scan test's capture cycle: test_mode high, scan_en free
# and timed as an input, tester clocks. merged leaves test_mode and scan_en
# free at the functional clock, for a layout run that repairs the shift
# paths along with the functional ones.
if {$timing_mode ni {func shift capture mbist merged}} {
    error "eq_channel.sdc: unknown mode $timing_mode"
}

# --------------------------------------------------------------------------
# Clock
# --------------------------------------------------------------------------

if {$timing_mode in {shift capture}} {
    set core_period 50.0
} else {
    set core_period 6.25
}

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Test mode selection
# --------------------------------------------------------------------------

set test_value [expr {$timing_mode in {shift capture} ? 1 : 0}]

if {$timing_mode ne "merged"} {
    # test_mode is static for a whole test session, so it is held at its
    # mode value.
    set_case_analysis $test_value [get_ports test_mode]
}

if {$timing_mode ni {merged capture}} {
    # scan_en holds the scan multiplexers and the root clock gate's test
    # enable in one state for the mode. In capture it is left free, so its
    # fall before and rise after the capture pulse are timed into every
    # scan multiplexer and the clock gates.
    set_case_analysis $test_value [get_ports scan_en]
}

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# The SRAM views are characterized up to 1.0 ns of input slew.
set_max_transition 1.0 [current_design]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

# Set sdc_port_drivers to 0 before reading this file to write the
# partition's timing views, which must not carry a driver of one corner.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------------
# Boundary budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]

# Every boundary signal starts or ends at a register of the top about
# 100 um away, which is given 40% of the period on each side.
set boundary_share [expr {0.4 * $core_period}]

set boundary_inputs [get_ports {
    seg_valid seg_data[*] seg_first seg_last seg_phase[*] seg_discard[*] seg_set[*] seg_range[*]
    wake smp_credit
    cfg_req cfg_write cfg_mem cfg_addr[*] cfg_wdata[*]
    bist_mode bist_men bist_wen bist_ren bist_addr[*] bist_data bist_clear
}]
set boundary_outputs [get_ports {
    seg_ready busy
    smp_valid smp_data[*] smp_last
    cfg_ack cfg_rdata[*]
    bist_fail[*]
}]
set_input_delay  {*}$outside -max $boundary_share $boundary_inputs
set_input_delay  {*}$outside -min 0.0 $boundary_inputs

# The clears come from one synchronizer for the whole block, up to 3 mm
# away, and reached the farthest partition 3.6 ns after the mean arrival at
# 6.25 ns. They are given 60% of the period outside.
set reset_share [expr {0.6 * $core_period}]
set reset_inputs [get_ports {core_rst_n func_rst_n}]
set_input_delay  {*}$outside -max $reset_share $reset_inputs
set_input_delay  {*}$outside -min 0.0 $reset_inputs
set_output_delay {*}$outside -max $boundary_share $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# Scan
set_input_delay  {*}$outside -max $boundary_share [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $boundary_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
