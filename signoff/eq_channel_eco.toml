# ============================================================================
# eq_channel_eco.toml
# Release 1.3 ECO sign-off of the channel partition
# ============================================================================
include = "signoff/eq_channel.limits.toml"
design = "designs/eq_channel_eco.json"

[files]
synth = "build/eco/synth/eq_channel/eq_channel.v"
def = "build/eco/eq_channel/final/eq_channel.def"
gds = "build/eco/eq_channel/final/eq_channel.gds"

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

# Power and static drop over the steady full-load window of the workload
# run, the same window as the top's
[power]
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets arrive synchronized from the top, whose synchronizers test_mode bypasses, so nothing inside the partition reads it; the port stays for the boundary of the interface datasheet, Section 12"

[[mode]]
name = "func"
sdc = ["constraints/eq_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eq_channel.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eq_channel.sdc"]

# Scan capture: test_mode high, scan_en free and timed as an input at 40% of
# the 50 ns tester period, one capture pulse on one clock
[[mode]]
name = "capture"
sdc = ["constraints/eq_channel.sdc"]

[[timing.port]]
name = "core_clk"              # root clock, from a leaf of the top's tree
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*_rst_n"               # released by the top's reset synchronizers on core_clk, so timed as data
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "test_mode"             # static for a test session, held by case analysis
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"                # tester at 20 MHz in shift; a top register about 100 um away otherwise
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "seg_*"                 # scheduler channel register above the partition, about 100 um
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "wake"                  # registered wake request of the top
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "busy"                  # read by the registers unit and the scheduler
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "smp_*"                 # merge pipeline register above the partition, about 100 um
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cfg_*"                 # registers unit, held command and acknowledge
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "bist_*"                # broadcast from the BIST controller's flops, fail flags back to it
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 10

# --------------------------------------------------------------------------
# Decks
# --------------------------------------------------------------------------
# The PDK's extra rules run in every whole run. A release run of over 10,000
# cells leaves them out whatever this says, so they are signed off by the
# whole runs recorded, and the release's GDS must equal the recorded one.
[decks]
extra_rules = true

# --------------------------------------------------------------------------
# Metal-only ECO of release 1.3 on the rebuilt release 1.2 layout
# --------------------------------------------------------------------------
[frozen]
start = "build/eq_channel/final/eq_channel.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "release 1.3 rewires spare gates on Metal1 to Metal4 only"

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

# Every net that the patch edits: taps, new nets and the spare groups' ties
[[goal]]
figure = "nets_rerouted"
max = 43
