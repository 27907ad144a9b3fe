# Clock insertion and skew at the port registers of the top, at one corner
#
# With CLOCK_SPREAD_MAX_PS, the clk port registers must lie within that of
# their mean; with CLOCK_READY_MAX_PS, op_ready's registers (the link_ready
# group) must be clocked no later than that. Either miss fails the run.

set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

read_db $::env(CLOCK_DB)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Registers that ports feed or that feed ports
set groups {
  link_inputs {in {op_valid op_cmd* op_fmt* op_acc* op_sel* op_row* op_col*}}
  link_ready {out {op_ready}}
  drain {out {drain_*}}
  register_inputs {in {reg_req reg_we reg_addr* reg_wdata*}}
  register_outputs {out {reg_ack reg_rdata*}}
  tap {in {tms tdi} out {tdo}}
}

puts "Port registers at $corner (ps)"
puts [format "%-24s %-8s %6s %8s %8s %8s %8s" group clock count min mean max "from mean"]
set failed 0
set bounds_failed 0
set all_ports {}
dict for {group sides} $groups {
  set clock_pins {}
  dict for {side patterns} $sides {
    set ports [get_ports $patterns]
    if {$side eq "in"} {
      set ends [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $ports -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
      if {[llength $clock_pin]} {
        lappend clock_pins [get_full_name $clock_pin]
      }
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    puts "$group: no register found"
    incr failed
    continue
  }

  # Clock gates on a port path come ahead of their registers by design, so
  # they are listed apart from the registers
  set by_clock {}
  foreach name $clock_pins {
    set pin [get_pins $name]
    set clock [lindex [get_property $pin clocks] 0]
    set kind [expr {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == ENA"]] ? "gates" : "registers"}]
    # A register on the falling edge counts from that edge
    set arrival [get_property $pin arrival_max_rise]
    set half [expr {[get_property $clock period] / 2.0}]
    if {$arrival > $half} {
      set arrival [expr {$arrival - $half}]
    }
    dict lappend by_clock "[get_full_name $clock] $kind" $arrival
    if {$kind eq "registers"} {
      dict lappend all_ports [get_full_name $clock] $arrival
    }
  }
  dict for {key arrivals} $by_clock {
    lassign $key clock kind
    set count [llength $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set label [expr {$kind eq "gates" ? "$group (gates)" : $group}]
    if {$group eq "link_ready" && $kind eq "registers"} {
      set ready_latest $high
    }
    puts [format "%-24s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $label $clock $count $low $mean $high $spread]
  }
}

# Registers of each clock on all its port paths together
dict for {clock arrivals} $all_ports {
  set count [llength $arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  puts [format "%-24s %-8s %6d %8.1f %8.1f %8.1f %8.1f" "all port registers" $clock $count $low $mean $high $spread]
  if {$clock eq "clk" && [info exists ::env(CLOCK_SPREAD_MAX_PS)]} {
    if {$spread > $::env(CLOCK_SPREAD_MAX_PS)} {
      puts [format "FAIL clk port registers within %.1f ps of their mean, at most %s" $spread $::env(CLOCK_SPREAD_MAX_PS)]
      incr bounds_failed
    } else {
      puts [format "PASS clk port registers within %.1f ps of their mean, at most %s" $spread $::env(CLOCK_SPREAD_MAX_PS)]
    }
  }
}
if {[info exists ::env(CLOCK_READY_MAX_PS)]} {
  if {![info exists ready_latest]} {
    puts "FAIL no register found for op_ready"
    incr bounds_failed
  } elseif {$ready_latest > $::env(CLOCK_READY_MAX_PS)} {
    puts [format "FAIL op_ready's registers clocked at up to %.1f ps, at most %s" $ready_latest $::env(CLOCK_READY_MAX_PS)]
    incr bounds_failed
  } else {
    puts [format "PASS op_ready's registers clocked at up to %.1f ps, at most %s" $ready_latest $::env(CLOCK_READY_MAX_PS)]
  }
}

# Tile and SRAM clock pins, whose own insertion delay comes on top
puts ""
puts [format "%-24s %6s %8s %8s" "macro clock pins" count min max]
foreach {label pattern} {tiles u_tile_*/clk queue_srams u_queue.*/*clk} {
  set arrivals {}
  foreach pin [get_pins -quiet $pattern] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "$label: no clock pin found"
    incr failed
    continue
  }
  puts [format "%-24s %6d %8.1f %8.1f" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Lead of each SRAM clock pin on the earliest register that drives the SRAM
puts ""
puts [format "%-40s %8s %8s %8s" "SRAM" clock earliest lead]
foreach macro [get_cells -filter "ref_name == fakeregfile_64x64" *] {
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set arrivals {}
  foreach launch [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    foreach clock_pin [get_pins -quiet -of_objects $launch -filter "name == CLK"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    puts "[get_full_name $macro]: no register drives it"
    incr failed
    continue
  }
  set clock [get_property [get_pins -of_objects $macro -filter "name == rclk"] arrival_max_rise]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts [format "%-40s %8.1f %8.1f %8.1f" [get_full_name $macro] $clock $earliest [expr {$earliest - $clock}]]
}

if {$failed} {
  error "$failed groups without registers or clock pins"
}
if {$bounds_failed} {
  error "$bounds_failed clock bounds missed"
}
