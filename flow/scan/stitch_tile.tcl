# Tile scan chains in placement order

set block [ord::get_db_block]
set chain_count 5

# Scan flops by height
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "Scan: only $flop_count scan flops in the tile"
}

# Bands and snakes
# Chain c takes band c from the south, with counts that differ by one at
# most. Each band is walked in an even number of strips, west to east and
# back, so that both ends of a chain lie near the spine edge with the ports.
set core_width [[$block getCoreArea] dx]
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set first 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length

  set y_low [lindex $band 0 2]
  set height [expr {max(1, [lindex $band end 2] - $y_low)}]
  set pitch [expr {sqrt(2.0 * $height * $core_width / $length)}]
  set strip_count [expr {max(2, 2 * round($height / (2.0 * $pitch)))}]
  set strips [lrepeat $strip_count {}]
  foreach flop $band {
    set strip [expr {min($strip_count - 1, ([lindex $flop 2] - $y_low) * $strip_count / $height)}]
    lset strips $strip [concat [lindex $strips $strip] [list $flop]]
  }

  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 [lindex $strips $strip]] {
      lappend order [lindex $flop 0]
    }
  }
  lappend chains $order
}

# Scan-in port to SI, QN to the next SI
# Every SI still carries its flop's own D from the swap. A flop whose QN
# drives nothing gets a new net for the link.
set link 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach flop [lindex $chains $chain] {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    if {[[$flop findITerm SE] getNet] eq "NULL"} {
      error "Scan: [$flop getName] has no scan enable"
    }
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_$link"]
      $output connect $net
      incr link
    }
  }

  # Last QN onto the scan-out port net, in place of its tie cell
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "Scan: scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  if {[llength [$net getBTerms]] > 0} {
    error "Scan: the last flop of chain $chain already drives a port"
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbNet_destroy $net
}

# Chain record for the top and the checks
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set names {}
  foreach flop [lindex $chains $chain] {
    lappend names [format {"%s"} [string map {\\ \\\\ \" \\\"} [$flop getName]]]
  }
  set length [llength $names]
  lappend records [format {    {"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "clock": "clk",
     "length": %d, "parity": %d,
     "flops": [%s]}} $chain $chain $chain $length [expr {$length % 2}] [join $names {, }]]
}
set stream [open $chain_file w]
puts $stream [format "{\n  \"design\": \"%s\",\n  \"chains\": \[\n%s\n  \]\n}" [$block getName] [join $records ",\n"]]
close $stream
file copy -force $chain_file [file join $::env(RESULTS_DIR) scan_chains_place.json]

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "Scan: $flop_count flops in $chain_count chains of [join $lengths {, }], record in $chain_file"
