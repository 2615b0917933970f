include = "signoff/pmb_tile.limits.toml"
design = "designs/pmb_tile.json"

[files]
synth = "build/pmb_tile/results/asap7/pmb_tile/base/1_2_yosys.v"
odb = "build/pmb_tile/results/asap7/pmb_tile/base/6_final.odb"
gds = "build/pmb_tile/results/asap7/pmb_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pmb_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmb_tile.shift.sdc"]

# PORT BUDGETS
# A neighbour tile's flop is one channel away, so 40% of the period is left
# outside the tile each way. The input minimum covers 20 ps of skew between
# neighbouring tiles, and outputs promise no hold margin of their own.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.02, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become SDFH and the two chains are stitched by the layout flow"
