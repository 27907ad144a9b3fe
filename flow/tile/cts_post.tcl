# Tile clock tree, timing repair

# Port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SCAN_RESTITCH_TCL)

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
