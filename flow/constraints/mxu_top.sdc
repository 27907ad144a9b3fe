# mxu_top constraints, in ps and fF

# Without SIGNOFF_MODE the flow times func and mbist together, with the BIST
# select and scan_en left free, so that repair also fixes the BIST and shift
# paths and builds a buffer tree for scan_en.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode flow
}
set shift [expr {$mode eq "shift"}]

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

# Clocks
# In shift the tester drives clk and reg_clk from one source, so the two are
# timed as one synchronous pair there.
set period [expr {$shift ? 10000 : $clk_period}]
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period [expr {$shift ? 10000 : 5000}] [get_ports reg_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The queue macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Modes
if {$mode in {func mbist flow}} {
  # Functional operation and BIST never shift, and scan_mode only bypasses
  # the reset synchronizers and turns the macros off for the tester
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode in {func mbist}} {
  # Scan multiplexers and clock-gate test enables stay on their functional input
  set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
  # The tester holds scan_en for the whole shift
  set_case_analysis 1 [get_ports scan_en]
  # and scan_mode too, which bypasses the reset synchronizers
  set_case_analysis 1 [get_ports scan_mode]
}
if {$mode eq "func"} {
  set bist_select [get_pins -of_objects [get_cells {u_bist.select_q*}] -filter "direction == output"]
  # Outside a BIST run the select register holds the macros on the queue.
  # The flop keeps only its inverted output, so QN is held at 1.
  set_case_analysis [expr {[get_property $bist_select lib_pin_name] eq "QN" ? 1 : 0}] $bist_select
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl

# Operand link and drain
set outside [at_mean_arrival clk]
set link_inputs [get_ports {op_valid op_cmd* op_fmt* op_acc* op_sel* op_row* op_col*}]
set_input_delay {*}$outside -max 680 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 680 [get_ports op_ready]
set_output_delay {*}$outside -min 0 [get_ports op_ready]
set_output_delay {*}$outside -max 560 [get_ports drain_*]
set_output_delay {*}$outside -min 0 [get_ports drain_*]

# Scan
# scan_in and scan_out meet no lockup latch at the unit's ports (the latches
# sit at the tiles' scan_in pins and at a segment's change of clock), and
# each gets half a period. scan_en is free only in the flow's own mode. It switches only
# around shifts at 10 ns, so the flow gives it the whole clk period.
set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
  # The scan inputs' long port nets are mostly coupling. With it taken away
  # (the crosstalk estimate at factor 0) a scan input's hold fell 13 ps at
  # the top (run top-r21), and 17 ps flat, from +6.2 to -10.9 ps with 15 ps
  # kept here (run flat-9), so the flow's hold repair keeps 40 ps more on
  # them. Sign-off's modes keep the budget's zero.
  set_input_delay {*}$outside -min -40 [get_ports scan_in*]
}

# Register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# TAP
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 16000 [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# Resets
# rst_n asserts at once and is bounded to one clk period, to its synchronizer
# and through the synchronizer's clear to op_ready and drain_valid.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# reg_rst_n likewise, to one reg_clk period and to reg_ack
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 5000
# trst_n resets the TAP at once and enters a clk synchronizer for the BIST
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $clk_period
# The release of every reset port is synchronized, so none has a hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# Crossings
if {!$shift} {
  # Register port: the request crosses in a two-flop synchronizer, and the
  # address and data are held still until the clk side has taken them. One
  # clk period bounds the skew between the bits.
  set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
  # Asynchronous crossing, bounded above
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # The acknowledge and the read data go back to reg_clk in the same way
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
  # Asynchronous crossing, bounded above
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
if {$shift} {
  # In shift every scan flop takes SI, so the functional crossings between
  # reg_clk and clk capture nothing at D. Their D pins keep the setup bound,
  # and the shift paths through SI and the lockup latches keep their hold.
  foreach {launch capture} {reg_clk clk clk reg_clk} {
    set scan_data {}
    foreach pin [get_pins -quiet -filter "lib_pin_name == D" [all_registers -clock $capture -data_pins]] {
      if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend scan_data $pin
      }
    }
    # Before the flop swap there are no scan flops to name
    if {[llength $scan_data] > 0} {
      set_false_path -hold -from [get_clocks $launch] -to $scan_data
    }
  }
}
# The BIST request crosses from tck in a two-flop synchronizer, as a level
# held until the acknowledge returns
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# Asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The acknowledge and the BIST status go back to tck in the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# Asynchronous crossing, bounded above
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
