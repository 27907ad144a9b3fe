# Reset ports against register data pins of mxu_top, in every mode, and each
# reset's assertion, followed through the registers that it clears at once,
# against the data and enable pins of other registers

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

  # Clock gates' enable pins, which take the enable into a latch
  set enable_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} {
      dict set enable_pins [get_full_name $pin] 1
    }
  }
  if {![dict size $enable_pins]} {
    fail "$label: found no clock gate enable pins"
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

    # The assertion. A register whose asynchronous pin the port reaches
    # changes at any moment of its cycle, and so does whatever its output
    # reaches through gates. The search goes on from those registers'
    # outputs until no new one is cleared. Its ends may be the data pins of
    # registers that the same port clears, since they change together, and
    # the first flop of a two-flop synchronizer, which is built to take an
    # input that changes at any moment: the late_first_q flop of a reset
    # synchronizer and the first_q flop of mxu_sync. trst_n also reaches the
    # TAP's instruction and data shift registers, which it does not reset:
    # Capture-IR or Capture-DR loads them again before an Update reads them.
    # Any other data or clock gate enable pin is a register that samples the
    # assertion.
    set cleared {}
    set frontier [get_ports $port]
    set sampled {}
    while {[llength $frontier]} {
      set next {}
      foreach pin [get_fanout -from $frontier -flat -endpoints_only -trace_arcs enabled] {
        set name [get_full_name $pin]
        if {[dict exists $async_pins $name]} {
          set cell [get_cells -of_objects $pin]
          set cell_name [get_full_name $cell]
          if {![dict exists $cleared $cell_name]} {
            dict set cleared $cell_name 1
            lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
          }
        } elseif {[dict exists $data_pins $name] || [dict exists $enable_pins $name]} {
          dict set sampled $name $pin
        }
      }
      set frontier $next
    }
    set taken {}
    set synchronizer_ends 0
    set shift_ends 0
    foreach name [dict keys $sampled] {
      set cell_name [get_full_name [get_cells -of_objects [dict get $sampled $name]]]
      if {[dict exists $cleared $cell_name]} {
        continue
      }
      if {[regexp {(^|\.)u_reset_sync_\w+\.late_first_q} $cell_name]
          || [regexp {(^|\.)u_sync_\w+\.first_q} $cell_name]} {
        incr synchronizer_ends
        continue
      }
      if {$port eq "trst_n" && [regexp {^u_tap\.(instruction|data)_shift_q\[} $cell_name]} {
        incr shift_ends
        continue
      }
      lappend taken $name
    }
    if {![dict size $cleared] || !$synchronizer_ends} {
      fail "$label: $port's assertion cleared [dict size $cleared] registers and reached $synchronizer_ends synchronizer flops, so it was not traced"
    }
    puts "$mode $port assertion: [dict size $cleared] registers cleared at once, [dict size $sampled] data or enable pins reached, $synchronizer_ends at synchronizer flops, $shift_ends at TAP shift registers, [llength $taken] elsewhere"
    if {[llength $taken]} {
      set names [lsort -dictionary $taken]
      puts "  taken by: [join [lrange $names 0 59] {, }][expr {[llength $names] > 60 ? ", ..." : ""}]"
      lappend failures "$label: $port's assertion reaches [llength $taken] data or enable pins of registers outside its synchronizers"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts stderr "FAIL $failure"
  }
  exit 1
}
puts "PASS $netlist: no reset port reaches a register data pin, and no reset's assertion a data or enable pin outside the synchronizers, in func, mbist or shift"
