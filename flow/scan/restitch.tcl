# Scan chains regrouped by clock leaf, once the tree is built

# A link between flops on different leaf nets takes the skew between the
# leaves, and most such links needed a hold buffer. Each chain keeps its
# flops, its first input and its last flop, and now visits the flops of one
# leaf net in a row, the leaves from the latest to the earliest, so that a
# link between leaves runs from a later clock to an earlier one.
set block [ord::get_db_block]
set place_record [file join $::env(RESULTS_DIR) scan_chains_place.json]
set record_file [file join $::env(RESULTS_DIR) scan_chains.json]
file copy -force $place_record $record_file
set script_dir [file dirname [info script]]
set chain_lines [split [string trim [exec python3 $script_dir/chain_order.py dump $place_record]] "\n"]

proc clock_arrival {flop} {
  return [get_property [sta::db_to_sta_pin [$flop findITerm CLK]] arrival_max_rise]
}

# Runs of flops whose links are plain wires from QN to SI
proc direct_runs {flops} {
  set runs {}
  set run [list [lindex $flops 0]]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[[$flop findITerm SI] getNet] eq [[$previous findITerm QN] getNet]} {
      lappend run $flop
    } else {
      lappend runs $run
      set run [list $flop]
    }
  }
  lappend runs $run
  return $runs
}

proc regroup {run} {
  if {[llength $run] < 3} {
    return $run
  }
  set head [lrange $run 0 end-1]
  set last [lindex $run end]
  set groups [dict create]
  set arrivals [dict create]
  foreach flop $head {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend groups $leaf $flop
    dict lappend arrivals $leaf [clock_arrival $flop]
  }
  set leaves {}
  dict for {leaf values} $arrivals {
    lappend leaves [list $leaf [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  set order {}
  foreach leaf [lsort -real -decreasing -index 1 $leaves] {
    lappend order {*}[dict get $groups [lindex $leaf 0]]
  }
  lappend order $last

  # Relink: the run's input net to the first SI, each QN to the next SI
  set net [[[lindex $run 0] findITerm SI] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

set order_file [file join $::env(RESULTS_DIR) scan_order.txt]
set stream [open $order_file w]
set cross_before 0
set cross_after 0
foreach line $chain_lines {
  set fields [split $line "\t"]
  set flops {}
  foreach name [lrange $fields 1 end] {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "Scan: no flop $name in chain [lindex $fields 0]"
    }
    lappend flops $flop
  }
  set new {}
  foreach run [direct_runs $flops] {
    foreach previous [lrange $run 0 end-1] flop [lrange $run 1 end] {
      incr cross_before [expr {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]}]
    }
    set run [regroup $run]
    foreach previous [lrange $run 0 end-1] flop [lrange $run 1 end] {
      incr cross_after [expr {[[$previous findITerm CLK] getNet] ne [[$flop findITerm CLK] getNet]}]
    }
    lappend new {*}$run
  }
  set names [list [lindex $fields 0]]
  foreach flop $new {
    lappend names [$flop getName]
  }
  puts $stream [join $names "\t"]
}
close $stream
exec python3 $script_dir/chain_order.py apply $record_file $order_file
puts "Scan: links between leaf nets $cross_before before regrouping, $cross_after after"
