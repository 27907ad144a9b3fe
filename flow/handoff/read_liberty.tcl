# Timing model read back, for its cell and pin list

read_liberty $::env(HANDOFF_LIB)

foreach lib [get_libs *] {
  puts "library [get_name $lib]"
}
foreach cell [get_lib_cells */*] {
  puts "cell [get_name $cell]"
  foreach port [get_lib_pins */[get_name $cell]/*] {
    # Buses come with their bits, which alone are compared
    if {![$port is_bus]} {
      puts "pin [get_name $port] [get_property $port direction]"
    }
  }
}

puts "end of read-back"
