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
sources.VDD = [["M9", 33.680, 27.160], ["M9", 28.304, 27.160], ["M9", 22.928, 27.160], ["M9", 82.064, 27.160], ["M9", 76.688, 27.160], ["M9", 71.312, 27.160], ["M9", 130.448, 27.160], ["M9", 125.072, 27.160], ["M9", 119.696, 27.160], ["M9", 184.208, 27.160], ["M9", 178.832, 27.160], ["M9", 173.456, 27.160], ["M9", 232.592, 27.160], ["M9", 227.216, 27.160], ["M9", 221.840, 27.160], ["M9", 280.976, 27.160], ["M9", 275.600, 27.160], ["M9", 270.224, 27.160], ["M9", 334.736, 27.160], ["M9", 329.360, 27.160], ["M9", 323.984, 27.160], ["M9", 383.120, 27.160], ["M9", 377.744, 27.160], ["M9", 372.368, 27.160], ["M9", 431.504, 27.160], ["M9", 426.128, 27.160], ["M9", 420.752, 27.160], ["M9", 33.680, 77.160], ["M9", 28.304, 77.160], ["M9", 22.928, 77.160], ["M9", 82.064, 77.160], ["M9", 76.688, 77.160], ["M9", 71.312, 77.160], ["M9", 130.448, 77.160], ["M9", 125.072, 77.160], ["M9", 119.696, 77.160], ["M9", 184.208, 77.160], ["M9", 178.832, 77.160], ["M9", 173.456, 77.160], ["M9", 232.592, 77.160], ["M9", 227.216, 77.160], ["M9", 221.840, 77.160], ["M9", 280.976, 77.160], ["M9", 275.600, 77.160], ["M9", 270.224, 77.160], ["M9", 334.736, 77.160], ["M9", 329.360, 77.160], ["M9", 323.984, 77.160], ["M9", 383.120, 77.160], ["M9", 377.744, 77.160], ["M9", 372.368, 77.160], ["M9", 431.504, 77.160], ["M9", 426.128, 77.160], ["M9", 420.752, 77.160], ["M9", 33.680, 127.160], ["M9", 28.304, 127.160], ["M9", 22.928, 127.160], ["M9", 82.064, 127.160], ["M9", 76.688, 127.160], ["M9", 71.312, 127.160], ["M9", 130.448, 127.160], ["M9", 125.072, 127.160], ["M9", 119.696, 127.160], ["M9", 184.208, 127.160], ["M9", 178.832, 127.160], ["M9", 173.456, 127.160], ["M9", 232.592, 127.160], ["M9", 227.216, 127.160], ["M9", 221.840, 127.160], ["M9", 280.976, 127.160], ["M9", 275.600, 127.160], ["M9", 270.224, 127.160], ["M9", 334.736, 127.160], ["M9", 329.360, 127.160], ["M9", 323.984, 127.160], ["M9", 383.120, 127.160], ["M9", 377.744, 127.160], ["M9", 372.368, 127.160], ["M9", 431.504, 127.160], ["M9", 426.128, 127.160], ["M9", 420.752, 127.160], ["M9", 33.680, 177.160], ["M9", 28.304, 177.160], ["M9", 22.928, 177.160], ["M9", 82.064, 177.160], ["M9", 76.688, 177.160], ["M9", 71.312, 177.160], ["M9", 130.448, 177.160], ["M9", 125.072, 177.160], ["M9", 119.696, 177.160], ["M9", 184.208, 177.160], ["M9", 178.832, 177.160], ["M9", 173.456, 177.160], ["M9", 232.592, 177.160], ["M9", 227.216, 177.160], ["M9", 221.840, 177.160], ["M9", 280.976, 177.160], ["M9", 275.600, 177.160], ["M9", 270.224, 177.160], ["M9", 334.736, 177.160], ["M9", 329.360, 177.160], ["M9", 323.984, 177.160], ["M9", 383.120, 177.160], ["M9", 377.744, 177.160], ["M9", 372.368, 177.160], ["M9", 431.504, 177.160], ["M9", 426.128, 177.160], ["M9", 420.752, 177.160], ["M9", 33.680, 227.160], ["M9", 28.304, 227.160], ["M9", 22.928, 227.160], ["M9", 82.064, 227.160], ["M9", 76.688, 227.160], ["M9", 71.312, 227.160], ["M9", 130.448, 227.160], ["M9", 125.072, 227.160], ["M9", 119.696, 227.160], ["M9", 184.208, 227.160], ["M9", 178.832, 227.160], ["M9", 173.456, 227.160], ["M9", 232.592, 227.160], ["M9", 227.216, 227.160], ["M9", 221.840, 227.160], ["M9", 280.976, 227.160], ["M9", 275.600, 227.160], ["M9", 270.224, 227.160], ["M9", 334.736, 227.160], ["M9", 329.360, 227.160], ["M9", 323.984, 227.160], ["M9", 383.120, 227.160], ["M9", 377.744, 227.160], ["M9", 372.368, 227.160], ["M9", 431.504, 227.160], ["M9", 426.128, 227.160], ["M9", 420.752, 227.160], ["M9", 33.680, 277.160], ["M9", 28.304, 277.160], ["M9", 22.928, 277.160], ["M9", 82.064, 277.160], ["M9", 76.688, 277.160], ["M9", 71.312, 277.160], ["M9", 130.448, 277.160], ["M9", 125.072, 277.160], ["M9", 119.696, 277.160], ["M9", 184.208, 277.160], ["M9", 178.832, 277.160], ["M9", 173.456, 277.160], ["M9", 232.592, 277.160], ["M9", 227.216, 277.160], ["M9", 221.840, 277.160], ["M9", 280.976, 277.160], ["M9", 275.600, 277.160], ["M9", 270.224, 277.160], ["M9", 334.736, 277.160], ["M9", 329.360, 277.160], ["M9", 323.984, 277.160], ["M9", 383.120, 277.160], ["M9", 377.744, 277.160], ["M9", 372.368, 277.160], ["M9", 431.504, 277.160], ["M9", 426.128, 277.160], ["M9", 420.752, 277.160]]
sources.VSS = [["M9", 57.872, 52.160], ["M9", 52.496, 52.160], ["M9", 47.120, 52.160], ["M9", 106.256, 52.160], ["M9", 100.880, 52.160], ["M9", 95.504, 52.160], ["M9", 160.016, 52.160], ["M9", 154.640, 52.160], ["M9", 149.264, 52.160], ["M9", 208.400, 52.160], ["M9", 203.024, 52.160], ["M9", 197.648, 52.160], ["M9", 256.784, 52.160], ["M9", 251.408, 52.160], ["M9", 246.032, 52.160], ["M9", 305.168, 52.160], ["M9", 299.792, 52.160], ["M9", 294.416, 52.160], ["M9", 358.928, 52.160], ["M9", 353.552, 52.160], ["M9", 348.176, 52.160], ["M9", 407.312, 52.160], ["M9", 401.936, 52.160], ["M9", 396.560, 52.160], ["M9", 57.872, 102.160], ["M9", 52.496, 102.160], ["M9", 47.120, 102.160], ["M9", 106.256, 102.160], ["M9", 100.880, 102.160], ["M9", 95.504, 102.160], ["M9", 160.016, 102.160], ["M9", 154.640, 102.160], ["M9", 149.264, 102.160], ["M9", 208.400, 102.160], ["M9", 203.024, 102.160], ["M9", 197.648, 102.160], ["M9", 256.784, 102.160], ["M9", 251.408, 102.160], ["M9", 246.032, 102.160], ["M9", 305.168, 102.160], ["M9", 299.792, 102.160], ["M9", 294.416, 102.160], ["M9", 358.928, 102.160], ["M9", 353.552, 102.160], ["M9", 348.176, 102.160], ["M9", 407.312, 102.160], ["M9", 401.936, 102.160], ["M9", 396.560, 102.160], ["M9", 57.872, 152.160], ["M9", 52.496, 152.160], ["M9", 47.120, 152.160], ["M9", 106.256, 152.160], ["M9", 100.880, 152.160], ["M9", 95.504, 152.160], ["M9", 160.016, 152.160], ["M9", 154.640, 152.160], ["M9", 149.264, 152.160], ["M9", 208.400, 152.160], ["M9", 203.024, 152.160], ["M9", 197.648, 152.160], ["M9", 256.784, 152.160], ["M9", 251.408, 152.160], ["M9", 246.032, 152.160], ["M9", 305.168, 152.160], ["M9", 299.792, 152.160], ["M9", 294.416, 152.160], ["M9", 358.928, 152.160], ["M9", 353.552, 152.160], ["M9", 348.176, 152.160], ["M9", 407.312, 152.160], ["M9", 401.936, 152.160], ["M9", 396.560, 152.160], ["M9", 57.872, 202.160], ["M9", 52.496, 202.160], ["M9", 47.120, 202.160], ["M9", 106.256, 202.160], ["M9", 100.880, 202.160], ["M9", 95.504, 202.160], ["M9", 160.016, 202.160], ["M9", 154.640, 202.160], ["M9", 149.264, 202.160], ["M9", 208.400, 202.160], ["M9", 203.024, 202.160], ["M9", 197.648, 202.160], ["M9", 256.784, 202.160], ["M9", 251.408, 202.160], ["M9", 246.032, 202.160], ["M9", 305.168, 202.160], ["M9", 299.792, 202.160], ["M9", 294.416, 202.160], ["M9", 358.928, 202.160], ["M9", 353.552, 202.160], ["M9", 348.176, 202.160], ["M9", 407.312, 202.160], ["M9", 401.936, 202.160], ["M9", 396.560, 202.160], ["M9", 57.872, 252.160], ["M9", 52.496, 252.160], ["M9", 47.120, 252.160], ["M9", 106.256, 252.160], ["M9", 100.880, 252.160], ["M9", 95.504, 252.160], ["M9", 160.016, 252.160], ["M9", 154.640, 252.160], ["M9", 149.264, 252.160], ["M9", 208.400, 252.160], ["M9", 203.024, 252.160], ["M9", 197.648, 252.160], ["M9", 256.784, 252.160], ["M9", 251.408, 252.160], ["M9", 246.032, 252.160], ["M9", 305.168, 252.160], ["M9", 299.792, 252.160], ["M9", 294.416, 252.160], ["M9", 358.928, 252.160], ["M9", 353.552, 252.160], ["M9", 348.176, 252.160], ["M9", 407.312, 252.160], ["M9", 401.936, 252.160], ["M9", 396.560, 252.160]]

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

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the same asynchronous reset in scan shift mode: the two synchronizer flops are kept off the scan chains (PMB_SCAN_EXCLUDE), so shifting passes the same two-flop structure"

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
