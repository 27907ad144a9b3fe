# mxu_tile: one grid row, hardened and placed eight times by the top
include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/final/mxu_tile.def"
gds = "build/mxu_tile/final/mxu_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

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

# Port budgets, from the top's paths: a spine B flop and its wire across the
# channel leave the tile 0.50 ns of an input cycle's 1.25, and the return path
# up to 300 um of spine and three OR levels takes 0.70 ns after out_slice.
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
modes = ["func"]
input_ns = [0.0, 0.725]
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
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Release 1.2: power at +test=workload 15% below release 1.1's 5.64 mW
[[goal]]
figure = "power_mw"
max = 4.79
