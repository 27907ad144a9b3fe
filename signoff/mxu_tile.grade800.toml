# mxu_tile at the 800 MHz grade: design description, modes and the scan ports'
# func budgets. Included by mxu_tile.toml and the power streams' configurations.

design = "designs/mxu_tile.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/mxu_tile.sdc"]
vars = { SIGNOFF_MODE = "shift", CLK_PERIOD_PS = "1250" }

# Scan ports in func, as the SDC derives them from the period: scan_in from
# the top's lockup latch at half a period and 0.1 ns, scan_out half a period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.725]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
