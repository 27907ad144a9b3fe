# Setup slack by pipeline stage at the slow corner, in one mode
#
# Reads a placed or routed database and reports the worst setup slack from
# each group of start points to each group of end points, where a group is
# a stage's registers (by instance name) or the ports. With no SPEF the wires
# are estimated from the placement; with no built tree the clocks are ideal.
# Every register must fall in one group, or the report fails, so that no
# stage drops out of the table unseen.
#
# Environment: STAGE_LEVEL (tile or top), STAGE_DB, STAGE_SDC, SIGNOFF_MODE,
# CLK_PERIOD_PS, PLATFORM_DIR; optional STAGE_SPEF, STAGE_LIBS (macro views),
# STAGE_PROPAGATED (1 once the tree is built), STAGE_CSV (table out).

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {STAGE_LEVEL STAGE_DB STAGE_SDC SIGNOFF_MODE CLK_PERIOD_PS PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(STAGE_LEVEL)

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
if {[info exists ::env(STAGE_LIBS)]} {
  foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(STAGE_DB)

set propagated [expr {[info exists ::env(STAGE_PROPAGATED)] && $::env(STAGE_PROPAGATED) == 1}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(STAGE_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Stage groups: glob patterns on the names of registers, clock gates and
# macros, first match wins
if {$level eq "tile"} {
  set groups {
    input {input_*}
    M1 {*multiply.* multiply_* *operand_* *multiply_*gate*}
    M2 {*pair.* pair_* *pair_*gate*}
    A1 {*align.* align_* *align_*gate*}
    A2 {*.bank* *round.forward* *accumulator*gate* write_gate*}
    slice {out_slice* slice_enable* *slice*gate*}
    reset {reset_*}
  }
} elseif {$level eq "top"} {
  set groups {
    link {u_link.*}
    queue {u_queue.*}
    issue {u_issue.*}
    spine {spine_* u_spine*}
    drain {u_drain.*}
    registers {u_register_port.* u_registers.* u_updates.*}
    test {u_tap.* u_bist.* scan_lockup_*}
    reset {u_reset*}
    tiles {u_tile_*}
  }
} else {
  fail "unknown level $level"
}

set registers [all_registers -cells]
foreach cell [get_cells *] {
  set master [get_lib_cells -of_objects $cell]
  if {$master ne "" && ([get_property $master is_macro] || [get_property $master is_clock_gate])} {
    lappend registers $cell
  }
}
set members [dict create]
set unplaced {}
foreach cell [lsort -unique $registers] {
  set name [get_full_name $cell]
  set found ""
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $group
        break
      }
    }
    if {$found ne ""} {
      break
    }
  }
  if {$found eq ""} {
    lappend unplaced $name
  } else {
    dict lappend members $found $cell
  }
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] registers in no stage group, first [lrange $unplaced 0 4]"
}

# Start and end objects of each group, the ports as one group each way
set starts [dict create]
set ends [dict create]
dict for {group cells} $members {
  dict set starts $group $cells
  dict set ends $group $cells
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports $source
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_ports $port] < 0} {
    lappend inputs $port
  }
}
dict set starts ports $inputs
dict set ends ports [all_outputs]

puts "Stage slack at SS, $level, mode $::env(SIGNOFF_MODE), clk $::env(CLK_PERIOD_PS) ps ([expr {$propagated ? {propagated clocks} : {ideal clocks}}], [expr {[info exists ::env(STAGE_SPEF)] ? {extracted wires} : {placement estimate}}])"
puts [format "%-10s %-10s %9s  %s" from to slack_ps "worst path end"]
set rows {}
dict for {from from_objects} $starts {
  dict for {to to_objects} $ends {
    set paths [find_timing_paths -from $from_objects -to $to_objects -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {$slack eq "" || ![string is double -strict $slack]} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lappend rows [list $from $to [format %.1f $slack] $start $end]
    puts [format "%-10s %-10s %9.1f  %s -> %s" $from $to $slack $start $end]
  }
}
if {[llength $rows] == 0} {
  fail "no timed path between the groups"
}
if {[info exists ::env(STAGE_CSV)]} {
  set stream [open $::env(STAGE_CSV) w]
  puts $stream "from,to,slack_ps,start,end"
  foreach row $rows {
    puts $stream [join $row ,]
  }
  close $stream
}
puts "PASS stage table of [llength $rows] group pairs"
