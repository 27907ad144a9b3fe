# Repair buffers of a stage by the net they serve

read_db $::env(REPAIR_DB)
set block [ord::get_db_block]

# Instances that the earlier stage already had
set before [dict create]
if {[info exists ::env(REPAIR_BEFORE)]} {
  set stream [open $::env(REPAIR_BEFORE)]
  foreach name [split [read $stream] "\n"] {
    dict set before $name 1
  }
  close $stream
}
if {[info exists ::env(REPAIR_LIST)]} {
  set stream [open $::env(REPAIR_LIST) w]
  foreach inst [$block getInsts] {
    puts $stream [$inst getName]
  }
  close $stream
  exit
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc is_repair {inst} {
  set name [$inst getName]
  return [expr {[is_buffer $inst] && [regexp {^(rebuffer|load_slew|max_length|split|wire|max_cap|fanout|gate_clone|hold)[0-9]+$} $name]}]
}

# Pins behind a buffer, through further repair buffers
proc sinks_of {inst} {
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[is_repair $sink]} {
        lappend found {*}[sinks_of $sink]
      } else {
        lappend found "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found "port:[$bterm getName]"
    }
  }
  return $found
}

proc source_of {inst} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[is_repair [$iterm getInst]]} {
          return [source_of [$iterm getInst]]
        }
        return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return none
}

proc class_of {source sinks} {
  foreach sink $sinks {
    if {[regexp {^u_tile_[0-9]+/scan_en$} $sink] || [regexp {/SE$} $sink]} { return "scan_en" }
  }
  foreach sink $sinks {
    if {[regexp {^u_tile_[0-9]+/scan_in} $sink] || [regexp {/SI$} $sink] || [regexp {^scan_lockup.*/D$} $sink] || [string match port:scan_out* $sink]} {
      return "scan wires"
    }
  }
  if {[regexp {^u_tile_[0-9]+/scan_out} $source]} { return "scan wires" }
  if {[regexp {^u_tile_[0-9]+/out_slice} $source]} { return "return buses" }
  foreach sink $sinks {
    if {[regexp {^u_tile_[0-9]+/(in_|rst_n)} $sink]} { return "operand trunk" }
  }
  foreach sink $sinks {
    if {[string match *u_macro*/* $sink]} { return "SRAM inputs" }
  }
  if {[string match *u_macro*/* $source]} { return "SRAM outputs" }
  if {[string match port:* $source]} { return "input ports" }
  foreach sink $sinks {
    if {[string match port:* $sink]} { return "output ports" }
  }
  return other
}

set classes [dict create]
set report [open $::env(REPAIR_REPORT) w]
foreach inst [$block getInsts] {
  if {![is_repair $inst] || [dict exists $before [$inst getName]]} continue
  if {[string match hold* [$inst getName]]} continue
  set source [source_of $inst]
  set sinks [sinks_of $inst]
  set class [class_of $source $sinks]
  dict incr classes $class
  puts $report "[$inst getName] [[$inst getMaster] getName] {$class} $source [lrange $sinks 0 3] ([llength $sinks] sinks)"
}
close $report
set total 0
dict for {class count} $classes {
  puts [format "%-16s %5d" $class $count]
  incr total $count
}
puts [format "%-16s %5d" total $total]
