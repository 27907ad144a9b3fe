# Reset ports against register data pins of mxu_top, in every mode

proc fail {message} {
  puts stderr "FAIL $message"
  exit 1
}

# Inputs
foreach name {RESET_CONE_NETLIST RESET_CONE_SDC RESET_CONE_TILE_LIB PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set netlist $::env(RESET_CONE_NETLIST)
set sdc $::env(RESET_CONE_SDC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_libs [list $::env(RESET_CONE_TILE_LIB) $lib_dir/fakeregfile_64x64.lib]
foreach file [concat [list $netlist $sdc] $macro_libs] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Libraries at SS
set libs {}
foreach vt {LVT SLVT} {
  lappend libs {*}[lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
if {[llength $libs] != 10} {
  fail "found [llength $libs] of the 10 cell libraries in $lib_dir"
}
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

set reset_ports {rst_n reg_rst_n trst_n}
set failures {}

foreach mode {func mbist shift} {
  set label "$netlist, $mode"

  # A fresh link drops the constraints of the mode before. A cell or module
  # without a definition leaves the design unlinked, with only a warning.
  if {[catch {read_verilog $netlist; link_design -no_black_boxes mxu_top} message]
      || [catch {get_cells *} cells] || ![llength $cells]} {
    fail "$label: the netlist does not link, see the messages above"
  }
  set ::env(SIGNOFF_MODE) $mode
  if {[catch {read_sdc $sdc} message]} {
    fail "$label: $sdc: $message"
  }

  # The mode's constants must have reached the netlist
  set expected [expr {$mode eq "shift" ? 1 : 0}]
  set scan_mode_loads [get_pins -quiet -of_objects [get_nets -quiet scan_mode]]
  if {![llength $scan_mode_loads]} {
    fail "$label: scan_mode drives no pin"
  }
  foreach pin $scan_mode_loads {
    if {[sta::pin_sim_logic_value $pin] ne $expected} {
      fail "$label: [get_full_name $pin] is not held at $expected by the case analysis"
    }
  }

  # Register pins by kind. The data pins include the asynchronous ones, which
  # are told apart first, and the macros' registered inputs.
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
  }
  set async_pins {}
  foreach pin [all_registers -async_pins] {
    dict set async_pins [get_full_name $pin] 1
  }
  if {![dict size $data_pins] || ![dict size $async_pins]} {
    fail "$label: found [dict size $data_pins] register data pins and [dict size $async_pins] asynchronous ones"
  }

  # Under scan_mode the ports replace the synchronized resets by design, so in
  # shift the bypass gates are where the cone ends. In func and mbist
  # scan_mode closes them, and the search goes on through whatever is there.
  set bypass [get_cells -quiet -filter "ref_name =~ AO22*" {u_reset_sync_*.bypass_*}]
  if {$mode eq "shift" && [llength $bypass]} {
    set_disable_timing -from A2 -to Y $bypass
  }

  foreach port $reset_ports {
    if {![llength [get_ports -quiet $port]]} {
      fail "$label: no port $port"
    }
    set ends [get_fanout -from [get_ports $port] -flat -endpoints_only -trace_arcs enabled]
    set reached {}
    set async_reached 0
    foreach pin $ends {
      set name [get_full_name $pin]
      if {[dict exists $async_pins $name]} {
        incr async_reached
      } elseif {[dict exists $data_pins $name]} {
        lappend reached $pin
      }
    }

    # Every port clears at least its own synchronizer
    if {!$async_reached} {
      fail "$label: $port reaches no asynchronous reset pin, so its cone was not traced"
    }
    puts "$mode $port: [llength $ends] cone ends, $async_reached asynchronous, [llength $reached] data"
    if {[llength $reached]} {
      set names [lsort -dictionary [lmap pin $reached {get_full_name $pin}]]
      puts "  data pins reached: [join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}]"
      report_checks -from [get_ports $port] -to [lindex $reached 0] -unconstrained -path_delay max \
        -format full -fields input_pin -digits 1
      lappend failures "$label: $port reaches [llength $reached] register data pins"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts stderr "FAIL $failure"
  }
  exit 1
}
puts "PASS $netlist: no reset port reaches a register data pin in func, mbist or shift"
