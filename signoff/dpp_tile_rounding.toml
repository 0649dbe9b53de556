include = "signoff/dpp_tile.limits.toml"
design = "designs/dpp_tile_rounding.json"

# Not built: the customer's requirements do not allow a rounded baseline (design review, item
# E1). The configuration runs at commit ca544ba.
# The rounded-baseline ECO of release 1.1 on release 1.0's routed tile. equiv compares the ECO's
# netlist with a synthesis of the patched RTL.
[vars]
eco_build = "build/eco/baseline_rounding"

[files]
synth = "$eco_build/tile_synth/1_synth.v"
odb = "$eco_build/dpp_tile/6_final.odb"
gds = "$eco_build/dpp_tile/6_final.gds"

# FROZEN
[frozen]
start = "build/dpp_tile/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/dpp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/dpp_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/dpp_tile_capture.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and registers; the specification gives the derivation.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["adc_data*"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["rst_n", "tag_valid", "tag_slot*", "line_tick", "cfg_*", "trim_*", "lrn_sel*", "line_sel*"]
input_ns = [0.1, 1.5]

[[timing.port]]
name = ["lrn_data*", "line_data*", "line_done", "pileup*"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["nbr_w_in*", "nbr_e_in*"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["nbr_w_out*", "nbr_e_out*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 1.78]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 1.78]

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_coef[20]", "cfg_coef[21]", "cfg_coef[22]", "cfg_coef[23]", "cfg_coef[24]", "cfg_coef[25]", "cfg_coef[26]",
  "cfg_coef[27]", "cfg_coef[28]", "cfg_coef[29]", "cfg_coef[30]", "cfg_coef[31]", "cfg_coef[32]", "cfg_coef[33]",
  "cfg_coef[34]", "cfg_coef[35]", "cfg_coef[36]", "cfg_coef[37]", "cfg_coef[38]", "cfg_coef[39]"]
reason = "the shaping filter is built with three taps, which use only the first two symmetric coefficients (cfg_coef[19:0]); the port keeps all four so that the register map is the same for any tap count"

# EXTRA BENCHES
# Trim decode and reset, bin window ends and neighbour ties, on spikes whose hits follow from the
# specification alone. It reads no vectors, so both releases run the same file.
[[extra_bench]]
top = "dpp_tile_hits_tb"
files = ["tb/dpp_tile_hits_tb.sv"]
plusargs = ["+test=windows", "+test=trim_reset", "+test=ties"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by scan flops after synthesis and the chains are stitched after global placement"
