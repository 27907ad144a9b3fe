# Port timing of the routed top or of its timing model, at one corner

set corner $::env(HANDOFF_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
}

# Clocks, derates, exceptions and loads without port budgets, and the
# sign-off driver on every input, the same for the netlist and the model
puts "read_sdc begin"
read_sdc $::env(HANDOFF_PORT_SDC)
puts "read_sdc end"
set_driving_cell -lib_cell $::env(HANDOFF_DRIVER) -pin Y [all_inputs]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# Worst setup and hold paths of one query, as {max PATH_END min PATH_END}
proc worst_paths {args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay min_max -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
    set side [$path_end min_max]
    if {![dict exists $worst $side] || [$path_end slack] < [[dict get $worst $side] slack]} {
      dict set worst $side $path_end
    }
  }
  return $worst
}

proc path_kind {path_end} {
  if {[$path_end is_path_delay]} { return path_delay }
  if {[$path_end is_latch_check]} { return latch }
  if {[$path_end is_output_delay]} { return output }
  if {[$path_end is_check]} { return check }
  return other
}

# Each clock in turn launches every data input and captures every output,
# so that the paths compared never cross between clocks
foreach clock [all_clocks] {
  set name [get_name $clock]

  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    foreach edge {rise fall} {
      dict for {side path_end} [worst_paths -${edge}_from $port -to $clock] {
        puts [format "input %s %s %s %s %.3f %s" [get_full_name $port] $name $side $edge \
          [expr {[$path_end slack] * 1e12}] [path_kind $path_end]]
      }
    }
  }
  unset_input_delay $data_inputs

  set_output_delay 0 -clock $clock [all_outputs]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      dict for {side path_end} [worst_paths -from $clock -${edge}_to $port] {
        puts [format "output %s %s %s %s %.3f %s" [get_full_name $port] $name $side $edge \
          [expr {[$path_end data_arrival_time] * 1e12}] [path_kind $path_end]]
      }
    }
  }
  unset_output_delay [all_outputs]
}

puts "end of read-back"
