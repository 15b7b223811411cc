# ==========================================================================
# fold_form.tcl
# Bit-level gate form of one RTL release
# ==========================================================================

# Top, output file (ending in .gates.v), then the sources
set top     [lindex $argv 0]
set out     [lindex $argv 1]
set sources [lrange $argv 2 end]

set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# ==========================================================================
# Libraries
# ==========================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach width {32 48 64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x${width}_c2_bm_bist_slow_1p08V_125C.lib
}

# ==========================================================================
# Sources and registers
# ==========================================================================

# Modules named in FORM_BOXES stay black boxes
set boxes {}
if {[info exists ::env(FORM_BOXES)]} {
    foreach module $::env(FORM_BOXES) {
        lappend boxes -blackbox $module
    }
}
read_rtl -top $top {*}$boxes {*}$sources

# Every RTL register bit that is read must stay under its own name, so the
# job can pair them one to one. Without -block the constant low bits of
# gain_low_product went, and the job ended with no answer.
set_design_rules -same_polarity -block
set_register_policy keep
set_keep_registers

# ==========================================================================
# Form
# ==========================================================================

# Stop at the first bit-level stage, before any cell is chosen
synthesize -provable -dump blast=$out -stop_after blast
