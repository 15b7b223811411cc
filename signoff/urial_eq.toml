# ============================================================================
# urial_eq.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/urial_eq.limits.toml"
design = "designs/urial_eq.json"

[files]
synth = "build/synth/urial_eq/urial_eq.v"
def = "build/urial_eq/final/urial_eq.def"
gds = "build/urial_eq/final/urial_eq.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[mode]]
name = "func"
sdc = ["constraints/urial_eq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urial_eq.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/urial_eq.sdc"]

[[macro]]
name = "eq_channel"              # hardened partition; lef and lib once its views exist

[[timing.port]]
name = "*_clk"                 # clock pins, driven from the chip's clock buffers
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*_rst_n"               # asynchronous, bounded by set_max_delay into two-flop synchronizers
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mbist_en"              # asynchronous, bounded by set_max_delay into a two-flop synchronizer
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"             # static for a test session, held by case analysis
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"                # tester at 20 MHz in shift, 40% of the period each way
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mbist_done"            # status read against core_clk, 40% of the period
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "mbist_fail"            # status read against core_clk, 40% of the period
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axis_*"              # functional budget kept in shift, where the stream is idle
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"              # functional budget kept in shift, where the stream is idle
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "apb_p*"                # functional budget kept in shift, where the bus is idle
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10
