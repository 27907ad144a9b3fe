# mxu_tile, what both grades and every power stream share: layout files,
# inserted scan, the tile's own bench and the port budgets that do not follow
# the period. Included by the tile's configurations.

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/final/mxu_tile.def"
gds = "build/mxu_tile/final/mxu_tile.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tile alone, driven as the top drives it, for arithmetic cases that the unit bench leaves out
[[extra_bench]]
top = "tile_tb"
files = ["model/mxu_ref_pkg.sv", "tests/tile/tile_tb.sv"]
plusargs = ["+seed=1 +lane=1", "+seed=2 +lane=2"]

# Port budgets, from the top's paths, in absolute time at both grades: a
# spine B flop and its wire across the channel take 0.50 ns of an input
# cycle, and the return path up to 300 um of spine and three OR levels takes
# 0.70 ns after out_slice. The tile keeps 0.71 and 0.51 ns of the 800 MHz
# cycle, and 0.571 and 0.371 ns of the 900 MHz one.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_slice*"
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
