# mxu_tile power on the bench's BF16 stream, 800 MHz grade
include = ["signoff/mxu_tile.limits.toml", "signoff/mxu_tile.common.toml", "signoff/mxu_tile.grade800.toml"]

[power]
workload = "test=bf16"

# At most 5% above release 1.2's 4.241 mW on the same stream
[[goal]]
figure = "power_mw"
max = 4.45
