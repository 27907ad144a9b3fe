# mxu_top, 800 MHz grade: the unit, with its eight tiles and three queue SRAMs
include = ["signoff/mxu_top.limits.toml", "signoff/mxu_top.bumps.toml", "signoff/mxu_top.common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["flow/constraints/mxu_top.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_PS = "1250" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mxu_top.sdc"]
vars = { SIGNOFF_MODE = "mbist", CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/mxu_top.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD_PS = "1250" }

# Each grade's top takes the tile's run of the same grade, for the levels
# check and for the tiles' power; with none named, sign-off took the newest
# run of the tile's design, which was the 900 MHz one (run top-r21)
[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/final/mxu_tile.gds"
report = "build/signoff/mxu_tile/report.json"
lib = { slow = "build/mxu_tile/views/mxu_tile_slow.lib", fast = "build/mxu_tile/views/mxu_tile_fast.lib", typical = "build/mxu_tile/views/mxu_tile_typical.lib" }

# Scan ports in func and mbist get half of clk's period, as the SDC gives them
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.625]
load_ff = 5

# Unit power at the workload, at most 5% above release 1.2's 63.36 mW with
# the macros' 4 mW each fixed, scaled to this grade's clock
[[goal]]
figure = "power_mw"
max = 65.9

# The update counter's clear one clk cycle early against the issue (the case
# that the clear trials were written for) and one cycle late: each must fail
# the bench's clear trials at this grade's clock
[[fault]]
name = "updates_clear_early"
patch = "tests/faults/updates_clear_early.patch"
fails = "bench:run/test=reserved+updates_clear"

[[fault]]
name = "updates_clear_late"
patch = "tests/faults/updates_clear_late.patch"
fails = "bench:run/test=reserved+updates_clear"

# The three handshakes, each with its mend taken out: an ignored BIST
# request kept as pending, the link passing on the operation taken at the
# first edge of a main reset, and the register port passing to clk a request
# taken in the first two reg_clk cycles of reg_rst_n
[[fault]]
name = "bist_request_held"
patch = "tests/faults/bist_request_held.patch"
fails = "bench:run/test=bist+bist_ignored"

[[fault]]
name = "link_accept_in_reset"
patch = "tests/faults/link_accept_in_reset.patch"
fails = "bench:run/test=reset_main+updates_reset_main+reset_link"

[[fault]]
name = "register_take_in_reset"
patch = "tests/faults/register_take_in_reset.patch"
fails = "bench:run/test=reset_reg+updates_reset_reg+reset_register_take"
