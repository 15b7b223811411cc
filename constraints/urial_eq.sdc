# ==========================================================================
# urial_eq.sdc
# Timing constraints of the Urial-EQ top level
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
# free at the functional clocks, for a layout run that repairs the shift
# paths along with the functional ones.
if {$timing_mode ni {func shift capture mbist merged}} {
    error "urial_eq.sdc: unknown mode $timing_mode"
}

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

if {$timing_mode in {shift capture}} {
    set core_period 50.0
    set apb_period  50.0
} else {
    set core_period 6.25
    set apb_period  20.0
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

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
    # test_mode is static for a whole test session and selects the reset
    # bypass, so it is held at its mode value.
    set_case_analysis $test_value [get_ports test_mode]
}

if {$timing_mode ni {merged capture}} {
    # scan_en holds the scan multiplexers and clock gates in one state for
    # the mode: shift paths in shift, functional paths in func and mbist.
    # In capture it is left free, so its fall before and rise after the
    # capture pulse are timed into every scan multiplexer and clock gate.
    set_case_analysis $test_value [get_ports scan_en]
}

# mbist_en gets no case value in any mode. It reaches only its
# synchronizer, so a constant would change no other path and would remove
# the bound on the crossing further down.

# --------------------------------------------------------------------------
# Design rules
# --------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# The SRAM views are characterized up to 1.0 ns of input slew.
set_max_transition 1.0 [current_design]

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# Input stream (memory controller, adjacent)
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay  {*}$core_outside -max 2.9 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Output stream (display processor, across the die)
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tdest[*]}]
set_input_delay  {*}$core_outside -max 3.6 [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.6 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# APB4 slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# BIST status, read by the tester against the core clock
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $bist_outputs
set_output_delay {*}$core_outside -min 0.0 $bist_outputs

# Scan enable, timed to both domains for a flow that leaves it free
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside  -max [expr {0.4 * $apb_period}] [get_ports scan_en] -add_delay
set_input_delay {*}$apb_outside  -min 0.0 [get_ports scan_en] -add_delay

# Scan chains, on the core clock but for chain 19 on the APB clock
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 19} {
        set chain_outside $apb_outside
        set chain_period $apb_period
    } else {
        set chain_outside $core_outside
        set chain_period $core_period
    }
    set_input_delay  {*}$chain_outside -max [expr {0.4 * $chain_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_outside -max [expr {0.4 * $chain_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

if {$timing_mode in {func mbist}} {
    # Outside shift nothing reads the scan outputs, and chains 0 to 15 come
    # straight from partition pins that may settle as late as 60% of the
    # period, so the outputs are left untimed in func and mbist.
    set_false_path -to [get_ports {scan_out[*]}]
}

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# core_rst_n is asserted asynchronously and released through a two-flop
# synchronizer, which test_mode bypasses. Its arrival is bounded to one core
# period and its hold is not checked.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# apb_rst_n likewise, bounded to one APB period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# mbist_en is asynchronous and enters a two-flop synchronizer on the core
# clock, so only its arrival at the first stage is bounded.
set_max_delay -ignore_clock_latency $core_period -from [get_ports mbist_en]
set_false_path -hold -from [get_ports mbist_en]

# --------------------------------------------------------------------------
# Clock domain crossings
# --------------------------------------------------------------------------

# The bounds below stand in every mode. In capture they stand because the
# scan test protocol gives each pattern one capture pulse on one clock
# only (core_clk or apb_clk, never both; Urial-EQ interface datasheet, Section 11.1),
# so no path between the two asynchronous clocks is captured.

# The APB request and its held command reach the core through a two-flop
# synchronizer on the request. Bounding the crossing to one core period
# keeps the command settled before the synchronized request samples it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The acknowledge and its read data return the same way, bounded to one
# core period so they settle before the APB side samples the acknowledge.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
