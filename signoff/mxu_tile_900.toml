# mxu_tile, 900 MHz grade: the same tile and database, with clk at 1.111 ns
include = ["signoff/mxu_tile_900.limits.toml", "signoff/mxu_tile.common.toml"]

design = "designs/mxu_tile_900.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD_PS = "1111" }

# Scan ports in func, as the SDC derives them from the period: scan_in from
# the top's lockup latch at half a period and 0.1 ns, scan_out half a period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Power at +test=workload at this grade's clock, at most 5% above release
# 1.2's 4.138 mW scaled by 1.25 / 1.111
[[goal]]
figure = "power_mw"
max = 4.88
