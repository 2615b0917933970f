include = "signoff/buxton_pmb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/buxton_pmb/results/asap7/buxton_pmb/base/1_2_yosys.v"
odb = "build/buxton_pmb/results/asap7/buxton_pmb/base/6_final.odb"
gds = "build/buxton_pmb/results/asap7/buxton_pmb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/buxton_pmb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/buxton_pmb.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "pmb_tile"
lef = "build/pmb_tile/views/pmb_tile.lef"
gds = "build/pmb_tile/results/asap7/pmb_tile/base/6_final.gds"
lib = { slow = "build/pmb_tile/views/pmb_tile_slow.lib", typical = "build/pmb_tile/views/pmb_tile_typical.lib", fast = "build/pmb_tile/views/pmb_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, taken through two flops on both edges"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow"
