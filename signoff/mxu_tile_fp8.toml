# mxu_tile power on the bench's FP8 stream
include = "signoff/mxu_tile.toml"

[power]
workload = "test=fp8"

# Release 1.2: 10% below release 1.1's 5.200 mW on the same stream
[[goal]]
figure = "power_mw"
max = 4.680
