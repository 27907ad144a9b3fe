# mxu_tile constraints, in ps and fF

# The flow reads this file without SIGNOFF_MODE. It then times func with
# scan_en left free, so that repair also fixes hold on the shift paths and
# builds a buffer tree for scan_en.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}

# Grade
# CLK_PERIOD_PS is clk's period in func and mbist: 1250 for the 800 MHz grade,
# 1111 for the 900 MHz grade, which the layout is built for. Scan shift stays
# at 10 ns in both.
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
} elseif {[info exists ::CLK_PERIOD_PS]} {
  set clk_period $::CLK_PERIOD_PS
} else {
  error "CLK_PERIOD_PS is not set: 1250 or 1111"
}
if {$clk_period != 1250 && $clk_period != 1111} {
  error "CLK_PERIOD_PS is $clk_period: 1250 or 1111"
}

# Clock
set period [expr {$mode eq "shift" ? 10000 : $clk_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
if {$mode eq "func"} {
  # Functional operation never shifts, so the scan multiplexers stay on D
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # The tester holds scan_en for the whole shift, with the clock gates open
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The read slice and the scan outputs drive up to 100 um of spine wire to the
# top's first OR level or lockup latch (about 18 fF). The tile sizes their
# drivers for a sharp edge there, which the top's repair would otherwise buy
# with a buffer on every such net.
set_load 18 [get_ports {out_slice* scan_out*}]
set_max_transition 50 [get_ports {out_slice* scan_out*}]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operands and read slice
# Spine B to the pins is a flop and about 20 um of wire (150 ps at SS), and the
# pins to the return register up to 300 um of wire and three OR levels (450 ps).
# The top gets 500 and 700 ps, which leaves the tile 710 and 510 ps.
set operand_inputs [get_ports {in_valid in_set in_fmt* in_acc* in_read in_read_col in_col_sel* in_lane* in_row* in_col*}]
set_input_delay {*}$outside -max 500 $operand_inputs
set_input_delay {*}$outside -min 0 $operand_inputs
set_output_delay {*}$outside -max 700 [get_ports out_slice*]
set_output_delay {*}$outside -min 0 [get_ports out_slice*]

# Reset
# The late reset comes from the top's synchronizer at the south end of the
# spine and reaches all eight tiles, so it gets 100 ps more than the operands.
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# scan_in comes from the top's lockup latch, which opens at the falling edge,
# and scan_out runs down the spine to the unit's port. Both get half a period.
set_input_delay {*}$outside -max [expr {$period / 2 + 100}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
