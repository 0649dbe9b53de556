include = "signoff/dpp_top.limits.toml"
design = "designs/dpp_top_power.json"

# Release 1.0.2's top for its DRC with the kit's extra rules: release 1.0.1's routed top with the
# low-power tile's views and layout. The top's own RTL and synthesis are release 1.0's.

# The latch-up part of the extra rules (extra4) had not ended after the 180 minutes that the
# default patience of 3 gives (run r29). A patience of 5 gives every part 300 minutes.
patience = 5
[vars]
eco_build = "build/eco/low_power"

[files]
synth = "build/dpp_top/1_synth.v"
odb = "$eco_build/dpp_top/6_final.odb"
gds = "$eco_build/dpp_top/6_final.gds"

# FROZEN
# The top's database is a byte copy of release 1.0.1's, and the command refuses a start that is the
# final file itself, so the start is release 1.0.1's DEF.
[frozen]
start = "build/eco/metal_antenna/dpp_top/gds/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER
[[goal]]
figure = "power_mw"
max = 160.0

# DRC
# The same configuration as release 1.0.2's top, with the kit's extra rules, latch-up among them.
# It is run once, by hand and with --only drc, since the extra rules take hours on the top (run r31).
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/dpp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpp_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/dpp_top_capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dpp_tile"
lef = "$eco_build/dpp_tile/views/dpp_tile.lef"
gds = "$eco_build/dpp_tile/6_final.gds"
lib = { slow = "$eco_build/dpp_tile/views/dpp_tile_slow.lib", typical = "$eco_build/dpp_tile/views/dpp_tile_typ.lib", fast = "$eco_build/dpp_tile/views/dpp_tile_fast.lib" }
report = "build/signoff/dpp_tile_power/report.json"

# PORT BUDGETS
# The specification's budgets hold in functional and capture mode. In shift mode the same budgets
# stand against the 40 ns shift clock, and the scan ports take a quarter of each mode's period.
[[timing.port]]
name = ["adc_data*"]
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["line_strobe", "frame_strobe"]
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]

[[timing.port]]
name = ["axi_phase"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# CONSTANT AND UNUSED PINS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word, and address bits [1:0] are ignored (interface specification, section Registers)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the top's flops by scan flops in the floorplan stage and stitches chains 8 and 9 and the tiles' chains after global placement"

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin; the clock unit takes it through a two-flop synchronizer, so the core reset asserts and releases on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset tree is driven straight from rst_n, which the tester changes only while clk is stopped"
