# Hold buffers by the class of path they delay, at the fast corner

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach lib [split [expr {[info exists ::env(HOLD_EXTRA_LIBS)] ? $::env(HOLD_EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]

proc is_hold {inst} {
  global pattern
  return [string match $pattern [$inst getName]]
}

# Sinks behind a hold buffer, through any further hold buffers
proc sinks_of {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[is_hold $sink]} {
      lappend found {*}[sinks_of $sink]
    } else {
      lappend found [list [$sink getName] [[$sink getMaster] getName] [$iterm getMTerm]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list [$bterm getName] port NULL]
  }
  return $found
}

# Driver in front of a hold buffer, through any further hold buffers
# A port's own input buffer counts as the port.
proc source_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_hold $driver] || [regexp {^input[0-9]+$} [$driver getName]]} {
        return [source_of $driver]
      }
      return [list [[$driver getMaster] getName] [$driver getName]]
    }
  }
  return [list none none]
}

set crossing_pattern [expr {[info exists ::env(HOLD_CROSSING)] ? $::env(HOLD_CROSSING) : "*sync*"}]
set classes [dict create "scan link" 0 "input register" 0 crossing 0 other 0]
set chained 0
set report [open $::env(HOLD_REPORT) w]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set source [source_of $inst]
  set sinks [sinks_of $inst]
  set class other
  if {[lindex $source 0] eq "port"} {
    set class "input register"
  }
  foreach sink $sinks {
    lassign $sink name master mterm
    if {$mterm ne "NULL" && [$mterm getName] eq "SI"} {
      set class "scan link"
    } elseif {$master eq "port" && [string match scan_out* $name]} {
      set class "scan link"
    } elseif {$mterm ne "NULL" && [string match scan_in* [$mterm getName]]} {
      set class "scan link"
    } elseif {[string match DLL* $master] || [string match DHL* $master]} {
      set class "scan link"
    } elseif {$class eq "other" && [string match $crossing_pattern $name]} {
      set class crossing
    }
  }
  set driver [[$inst findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
      incr chained
    }
  }
  dict incr classes $class
  puts $report "[$inst getName] [[$inst getMaster] getName] {$class} {$source} {$sinks}"
}
close $report

# Scan links: hold slack without their hold buffers
# Each link runs from a flop's QN to the next one's SI. Taking the delay from
# QN to SI out of the slack leaves what a bare wire would give.
set links 0
set buffered 0
set histogram [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/SI"]
  if {$pin eq ""} {
    continue
  }
  set path [find_timing_paths -path_delay min -through $pin -group_path_count 1]
  if {$path eq ""} {
    continue
  }
  set points [get_property $path points]
  set held [expr {[llength $points] > 2}]
  incr links
  incr buffered $held
  set bare [expr {[get_property $path slack] - ([get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival])}]
  set bin [expr {int(floor($bare / 5.0)) * 5}]
  set launch_pin [sta::sta_to_db_pin [get_property [lindex $points 0] pin]]
  set launch_clock [expr {$launch_pin eq "NULL" ? "port" : [[[$launch_pin getInst] findITerm CLK] getNet]}]
  set leaf [expr {$launch_clock eq [[$inst findITerm CLK] getNet] ? "same" : "other"}]
  dict lappend histogram "$bin $leaf" $held
}
set stream [open $::env(HOLD_SUMMARY) w]
dict for {class count} $classes {
  puts $stream "class {$class} $count"
}
puts $stream "chained $chained"
puts $stream "links $links buffered $buffered"
puts $stream "bare slack bin, clock leaf of both flops, links, buffered"
foreach bin [lsort -integer -index 0 [dict keys $histogram]] {
  set held [dict get $histogram $bin]
  puts $stream "slack $bin [llength $held] [tcl::mathop::+ {*}$held]"
}
close $stream
puts [exec cat $::env(HOLD_SUMMARY)]
