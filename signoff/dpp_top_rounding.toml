include = "signoff/dpp_top.limits.toml"
design = "designs/dpp_top_rounding.json"

# Not built: the customer's requirements do not allow a rounded baseline (design review, item
# E1). The configuration runs at commit ca544ba.
# The rounded-baseline ECO of release 1.1: release 1.0's routed top with the ECO tile's views and
# layout. equiv compares the netlist with a synthesis of the patched RTL, in which the tile is a
# black box.
[vars]
eco_build = "build/eco/baseline_rounding"

[files]
synth = "$eco_build/dpp_top/1_synth.v"
odb = "$eco_build/dpp_top/6_final.odb"
gds = "$eco_build/dpp_top/6_final.gds"

# FROZEN
# Nothing of the top's own layout changes: its cells, places, wires and fill are release 1.0's. The
# ECO's database is a copy of release 1.0's, since the tile's LEF is unchanged, and the command will
# not take a start that is the final file itself, so the start is release 1.0's layout as the DEF
# that its final stage wrote beside the database.
[frozen]
start = "build/dpp_top/gds/6_final.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# DRC
# The top has over 10,000 cells, so its DRC runs the kit's main rules, as a release run does. On run
# r10's GDS the extra rules' latch-up part (LU.c, LU.c1) ran in flat mode on one thread for three
# hours without an end; the other extra parts found nothing there, and all of them but extra0 found
# nothing on runs r12 and r13 (run r13's record). The tile's runs keep the extra rules.
[decks]
extra_rules = false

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
report = "build/signoff/dpp_tile_rounding/report.json"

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
