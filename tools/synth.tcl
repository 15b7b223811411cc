# ==========================================================================
# synth.tcl
# Synthesis of one Urial-EQ level with gatesyn
# ==========================================================================

# Top, output folder, constraints, black boxes, then the sources after --
set split   [lsearch -exact $argv --]
set top     [lindex $argv 0]
set out     [lindex $argv 1]
set sdc     [lindex $argv 2]
set boxes   [lrange $argv 3 [expr {$split - 1}]]
set sources [lrange $argv [expr {$split + 1}] end]

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist: antenna, fill and decap, hold and delay
# cells, three-state drivers, the clock gate without a test enable, and
# every latch. The scan flops come in later at scan insertion.
set_dont_use {
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_sighold
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_lgcp_1
    sg13g2_dlhq_1
    sg13g2_dlhr_1
    sg13g2_dlhrq_1
    sg13g2_dllr_1
    sg13g2_dllrq_1
    sg13g2_sdf*
    sg13g2_dfrbp_2
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ==========================================================================
# Sources
# ==========================================================================

foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# ==========================================================================
# Register handling
# ==========================================================================

# Registers keep their RTL names and polarity, and constant or equal ones
# stay, because scan insertion and the register-by-register checks pair
# them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates on the kit's gate with a test enable
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# ==========================================================================
# Constraints and build
# ==========================================================================

read_sdc -read_dir /opt/signoff $sdc

# At the top, the test-mode bypass of the reset synchronizers puts
# test_mode and core_rst_n on every core reset net. gatesyn infers no clock
# gate for an enable behind a reset that is untimed (test_mode, cut by its
# case value) or bounded only by an exception (the one-period bound on
# core_rst_n), so both ports are timed here as core inputs at the clock
# edge. That is no looser than the bound it replaces, and the sign-off
# constraints keep the bound. The APB resets are left as they are.
if {$top eq "urial_eq"} {
    unset_path_exceptions -from [get_ports core_rst_n]
    set_input_delay 0 -clock core_clk [get_ports {core_rst_n test_mode}]
}

# Build with 5% of delay beyond the sign-off derate. Setup reads worse at
# global route than after the tree, and a netlist that meets the clock only
# by the estimate leaves the router no room.
set_layout_estimate -figures {derate 0.05}

file mkdir $out/stages
synthesize -stages $out/stages
write_hints $out/stages

# ==========================================================================
# Results
# ==========================================================================

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results                   > $out/results.txt
report_cell_usage                > $out/cells.txt
report_estimate -path_count 4    > $out/estimate.txt
report_checks -path_count 20     > $out/paths.txt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $out/design_rules.txt
