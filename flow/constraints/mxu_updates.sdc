# mxu_updates constraints, in ps and fF, for its synthesis alone

# Clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Budgets inside the top
# The strobe and the register port's flops sit up to 100 um away in the
# spine, and the read multiplexer's data arrives late in the cycle, so the
# read stage before the read-data register gets what is left.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_input_delay -clock clk -max 400 [get_ports {rst_n update_valid access access_write access_address*}]
set_input_delay -clock clk -max 700 [get_ports read_in*]
set_input_delay -clock clk -min 0 [get_ports {rst_n update_valid access access_write access_address* read_in*}]
set_output_delay -clock clk -max 100 [get_ports read_out*]
set_output_delay -clock clk -min 0 [get_ports read_out*]
set_load 2 [all_outputs]
