# mxu_tile, 800 MHz grade: one grid row, hardened and placed eight times by the top
include = ["signoff/mxu_tile.limits.toml", "signoff/mxu_tile.common.toml", "signoff/mxu_tile.grade800.toml"]

# Power at +test=workload, at most 5% above release 1.2's 4.138 mW
[[goal]]
figure = "power_mw"
max = 4.34
