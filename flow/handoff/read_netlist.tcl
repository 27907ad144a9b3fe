# Routed netlist, parasitics and one mode's constraints read back at SS

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "linked [llength [get_cells *]] instances, [llength [get_ports *]] ports"

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation -report_unannotated

# Nets that drive nothing, which extraction leaves out
set dangling 0
foreach net [get_nets *] {
  if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net]]} {
    incr dangling
  }
}
puts "dangling nets $dangling"

# Outputs left open, such as an adder's unused carry, which have no net
# (the reader gives NULL for it)
set open 0
foreach pin [get_pins -quiet -hierarchical * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    incr open
  }
}
puts "open outputs $open"

# Whatever the reader says about the constraints stands between the marks
puts "read_sdc begin"
read_sdc $::env(HANDOFF_SDC)
puts "read_sdc end"

report_checks -path_delay min_max -format end
report_worst_slack -max
report_worst_slack -min
report_tns

puts "end of read-back"
