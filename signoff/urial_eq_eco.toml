# ============================================================================
# urial_eq_eco.toml
# Release 3.2 ECO sign-off of the top level
# ============================================================================
include = "signoff/urial_eq.limits.toml"
design = "designs/urial_eq_eco.json"

[vars]
views = "build/eq_channel/abstract"   # the partition's final views

[files]
synth = "build/eco/synth/urial_eq/urial_eq.v"
def = "build/eco/urial_eq/final/urial_eq.def"
gds = "build/eco/urial_eq/final/urial_eq.gds"

# Standard-cell Liberty of the PDK (revision 0.1.4), the one that synthesis,
# every layout stage, the views and the project's scripts read. The kit's
# default here is the layout flow's copy (revision 0.1.3).
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Five feed points a rail on the TopMetal2 strap nearest the middle of the
# partition row, spread evenly along the row, as the grid script writes them
[power]
from_ns = "full_load_from_ns"   # steady full-load window of the workload run
to_ns = "full_load_to_ns"
sources.VDD = [["TopMetal2", 352.175, 692.680], ["TopMetal2", 1016.210, 692.680], ["TopMetal2", 1680.240, 692.680], ["TopMetal2", 2344.270, 692.680], ["TopMetal2", 3008.305, 692.680]]
sources.VSS = [["TopMetal2", 352.175, 672.680], ["TopMetal2", 1016.210, 672.680], ["TopMetal2", 1680.240, 672.680], ["TopMetal2", 2344.270, 672.680], ["TopMetal2", 3008.305, 672.680]]

# The PDK's extra rules run in every whole run (about an hour more at the
# top). A release run of over 10,000 cells leaves them out whatever this
# says, so they are signed off by the whole runs recorded, and the
# release's GDS must equal the recorded one.
[decks]
extra_rules = true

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

# Scan capture: test_mode high, scan_en free and timed as an input at 40% of
# the 50 ns tester period, one capture pulse on one clock
[[mode]]
name = "capture"
sdc = ["constraints/urial_eq.sdc"]

[[macro]]
name = "eq_channel"              # hardened partition, placed four times
lef = "$views/eq_channel.lef"
gds = "build/eq_channel/final/eq_channel.gds"
report = "build/signoff_eq_channel/report.json"
lib = { slow = "$views/eq_channel_slow.lib", typical = "$views/eq_channel_typ.lib", fast = "$views/eq_channel_fast.lib" }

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
name = "scan_*"                # tester at 20 MHz in shift and capture, 40% of the period each way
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
name = "s_axis_*"              # functional budget kept in shift and capture, where the stream is idle
modes = ["shift", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"              # functional budget kept in shift and capture, where the stream is idle
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "apb_p*"                # functional budget kept in shift and capture, where the bus is idle
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# --------------------------------------------------------------------------
# Crossings and asynchronous inputs
# --------------------------------------------------------------------------

# In capture, test_mode bypasses both reset synchronizers, so each reset
# port reaches its domain's reset pins and the partitions' reset ports
# directly. The scan test protocol holds both resets low while test_mode
# rises and falls, and high through every load, capture and unload
# (interface datasheet, Section 11.1), so no reset edge meets a clock edge.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.func_rst_n"]
reason = "scan test: the synchronizer is bypassed and the protocol keeps core_rst_n high from before the first shift to after the last unload (Urial-EQ interface datasheet, Section 11.1)"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["apb_rst_n", "core_rst_n"]
reason = "scan test: both synchronizers are bypassed and the protocol changes a reset only while test_mode changes and no clock pulses (Urial-EQ interface datasheet, Section 11.1)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset is asserted asynchronously and released through its own two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "APB reset is asserted asynchronously and released through its own two-flop synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_en"]
to = ["u_mbist_sync.first_stage"]
reason = "the tester's BIST request is asynchronous and enters a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.core_ack", "u_regs.core_busy", "u_regs.core_armed"]
reason = "single-bit handshake flags of a register access, each through a two-flop synchronizer (request on core_clk, acknowledge, busy and armed on apb_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_index", "u_regs.hold_wdata", "u_regs.hold_strb0", "u_regs.hold_coef_addr", "u_regs.hold_coef_mem", "u_regs.hold_coef_channel", "u_regs.hold_coef_data"]
reason = "the held command is loaded before the request rises and stays until the acknowledge, and the core acts on it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_data", "u_regs.resp_error"]
reason = "the core's response is held from before the acknowledge rises until the next request, and the APB side loads it only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB address is a byte address whose bits 1:0 are ignored (Urial-EQ interface datasheet, Section 3)"

# --------------------------------------------------------------------------
# Extra bench
# --------------------------------------------------------------------------

# Binds to the SRAM and clock gate cells: one memory's read data stuck during
# BIST, and each partition's clock stop timed from the ports
[[extra_bench]]
top = "urial_eq_fault_tb"
files = ["build/eco/src/tb/urial_eq_tb.sv", "tests/urial_eq_fault_tb.sv"]
plusargs = [
    "+test=bist +fault_memory=3 +bist_fail=0008",
    "+test=bist +fault_memory=7 +fault_level=1 +bist_fail=0080",
    "+test=bist +fault_memory=11 +bist_fail=0800",
    "+test=bist +fault_memory=13 +fault_level=1 +bist_fail=2000",
    "+test=idle",
    "+test=one_channel",
    "+test=latency",
    "+test=registers",
    "+test=resets",
    "+test=backpressure",
]

# --------------------------------------------------------------------------
# Metal-only ECO of release 3.2 on the release 3.0 layout
# --------------------------------------------------------------------------
[frozen]
start = "build/urial_eq/final/urial_eq.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 3.2 rewires spare cells of the top on Metal1 to Metal4 only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Every net that the patch edits: taps, new nets, the spare groups' ties,
# the flop's former reset net and the ID bit's former data net
[[goal]]
figure = "nets_rerouted"
max = 30
