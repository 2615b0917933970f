include = "signoff/buxton_pmb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/buxton_pmb/results/asap7/buxton_pmb/base/1_2_yosys.v"
odb = "build/buxton_pmb/results/asap7/buxton_pmb/base/6_final.odb"
gds = "build/buxton_pmb/results/asap7/buxton_pmb/base/6_final.gds"

# SUPPLY
# Points on the M9 straps under each bump pad, as listed by
# flow/buxton_pmb/bump_sources.tcl from the final database.
[power]
sources.VDD = [["M9", 30.992, 27.160], ["M9", 20.240, 27.160], ["M9", 84.752, 27.160], ["M9", 74.000, 27.160], ["M9", 127.760, 27.160], ["M9", 181.520, 27.160], ["M9", 170.768, 27.160], ["M9", 224.528, 27.160], ["M9", 278.288, 27.160], ["M9", 332.048, 27.160], ["M9", 321.296, 27.160], ["M9", 375.056, 27.160], ["M9", 428.816, 27.160], ["M9", 30.992, 77.160], ["M9", 20.240, 77.160], ["M9", 84.752, 77.160], ["M9", 74.000, 77.160], ["M9", 127.760, 77.160], ["M9", 181.520, 77.160], ["M9", 170.768, 77.160], ["M9", 224.528, 77.160], ["M9", 278.288, 77.160], ["M9", 332.048, 77.160], ["M9", 321.296, 77.160], ["M9", 375.056, 77.160], ["M9", 428.816, 77.160], ["M9", 30.992, 127.160], ["M9", 20.240, 127.160], ["M9", 84.752, 127.160], ["M9", 74.000, 127.160], ["M9", 127.760, 127.160], ["M9", 181.520, 127.160], ["M9", 170.768, 127.160], ["M9", 224.528, 127.160], ["M9", 278.288, 127.160], ["M9", 332.048, 127.160], ["M9", 321.296, 127.160], ["M9", 375.056, 127.160], ["M9", 428.816, 127.160], ["M9", 30.992, 177.160], ["M9", 20.240, 177.160], ["M9", 84.752, 177.160], ["M9", 74.000, 177.160], ["M9", 127.760, 177.160], ["M9", 181.520, 177.160], ["M9", 170.768, 177.160], ["M9", 224.528, 177.160], ["M9", 278.288, 177.160], ["M9", 332.048, 177.160], ["M9", 321.296, 177.160], ["M9", 375.056, 177.160], ["M9", 428.816, 177.160], ["M9", 30.992, 227.160], ["M9", 20.240, 227.160], ["M9", 84.752, 227.160], ["M9", 74.000, 227.160], ["M9", 127.760, 227.160], ["M9", 181.520, 227.160], ["M9", 170.768, 227.160], ["M9", 224.528, 227.160], ["M9", 278.288, 227.160], ["M9", 332.048, 227.160], ["M9", 321.296, 227.160], ["M9", 375.056, 227.160], ["M9", 428.816, 227.160], ["M9", 30.992, 277.160], ["M9", 20.240, 277.160], ["M9", 84.752, 277.160], ["M9", 74.000, 277.160], ["M9", 127.760, 277.160], ["M9", 181.520, 277.160], ["M9", 170.768, 277.160], ["M9", 224.528, 277.160], ["M9", 278.288, 277.160], ["M9", 332.048, 277.160], ["M9", 321.296, 277.160], ["M9", 375.056, 277.160], ["M9", 428.816, 277.160]]
sources.VSS = [["M9", 57.872, 52.160], ["M9", 47.120, 52.160], ["M9", 100.880, 52.160], ["M9", 154.640, 52.160], ["M9", 208.400, 52.160], ["M9", 197.648, 52.160], ["M9", 251.408, 52.160], ["M9", 305.168, 52.160], ["M9", 294.416, 52.160], ["M9", 358.928, 52.160], ["M9", 348.176, 52.160], ["M9", 401.936, 52.160], ["M9", 57.872, 102.160], ["M9", 47.120, 102.160], ["M9", 100.880, 102.160], ["M9", 154.640, 102.160], ["M9", 208.400, 102.160], ["M9", 197.648, 102.160], ["M9", 251.408, 102.160], ["M9", 305.168, 102.160], ["M9", 294.416, 102.160], ["M9", 358.928, 102.160], ["M9", 348.176, 102.160], ["M9", 401.936, 102.160], ["M9", 57.872, 152.160], ["M9", 47.120, 152.160], ["M9", 100.880, 152.160], ["M9", 154.640, 152.160], ["M9", 208.400, 152.160], ["M9", 197.648, 152.160], ["M9", 251.408, 152.160], ["M9", 305.168, 152.160], ["M9", 294.416, 152.160], ["M9", 358.928, 152.160], ["M9", 348.176, 152.160], ["M9", 401.936, 152.160], ["M9", 57.872, 202.160], ["M9", 47.120, 202.160], ["M9", 100.880, 202.160], ["M9", 154.640, 202.160], ["M9", 208.400, 202.160], ["M9", 197.648, 202.160], ["M9", 251.408, 202.160], ["M9", 305.168, 202.160], ["M9", 294.416, 202.160], ["M9", 358.928, 202.160], ["M9", 348.176, 202.160], ["M9", 401.936, 202.160], ["M9", 57.872, 252.160], ["M9", 47.120, 252.160], ["M9", 100.880, 252.160], ["M9", 154.640, 252.160], ["M9", 208.400, 252.160], ["M9", 197.648, 252.160], ["M9", 251.408, 252.160], ["M9", 305.168, 252.160], ["M9", 294.416, 252.160], ["M9", 358.928, 252.160], ["M9", 348.176, 252.160], ["M9", 401.936, 252.160]]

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

[[allow]]
what = "latch"
names = ["g_scan*u_lockup*"]
reason = "lockup latches where each scan chain leaves a tile, transparent while core_clk is low"

[[allow]]
what = "constant_output"
names = ["m_axis_tlast", "m_axis_tuser[20]", "m_axis_tuser[21]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "tlast is 1 on every beat and tuser[31:30] are reserved zero; tuser[21:20] are position bits 15:14, zero on every node, since a level holds at most 4^7 nodes"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[2]", "s_axis_tuser[3]", "s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]"]
reason = "s_axis_tuser[7:2] are reserved and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are stitched into the chains in the layout flow"
