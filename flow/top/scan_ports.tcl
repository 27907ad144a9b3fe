# Scan and reset port buffers

# The chains are stitched after the flow has buffered the other ports, so
# each scan port gets its buffer here, before the placement is legalized.
# The scan wires run the length of the spine, so the buffers are strong ones.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set net [get_nets -of_objects $port]
  insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_L \
    -buffer_name scan_port_buffer -net_name scan_port_net
}
set_dont_touch [get_cells scan_port_buffer*]

# The reset ports meet the synchronizers' kept bypass cells, where the flow's
# port buffering stops, so they get their buffers here too
foreach port [get_ports {rst_n reg_rst_n trst_n}] {
  set net [get_nets -of_objects $port]
  insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name reset_port_buffer -net_name reset_port_net
}
