# mxu_tile power on the bench's BF16 stream
include = "signoff/mxu_tile.toml"

[power]
workload = "test=bf16"

# Release 1.2: 10% below release 1.1's 4.992 mW on the same stream
[[goal]]
figure = "power_mw"
max = 4.493
