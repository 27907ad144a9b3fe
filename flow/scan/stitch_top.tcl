# Top scan segments in placement order, joined to the tile chains

set db [ord::get_db]
set block [ord::get_db_block]
set segment_count 40
set tile_chain_count 5

# Clock port behind a pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set source [$pin getInst]
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tile chains from the tile's own record
if {[info exists ::env(TILE_SCAN_CHAINS)]} {
  set tile_record $::env(TILE_SCAN_CHAINS)
} else {
  set tile_record [file normalize [file join [file dirname [info script]] ../../build/mxu_tile/flow/results/asap7/mxu_tile/base/scan_chains.json]]
}
set stream [open $tile_record]
set text [read $stream]
close $stream
set tile_lengths {}
foreach {match length} [regexp -all -inline {"length": (\d+)} $text] {
  lappend tile_lengths $length
}
if {[llength $tile_lengths] != $tile_chain_count} {
  error "Scan: $tile_record lists [llength $tile_lengths] tile chains"
}

# Tiles, west column first, each from the south
set tile_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxu_tile"} {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> row]} {
      error "Scan: tile [$inst getName] has no grid row in its name"
    }
    dict set tile_rows $row $inst
  }
}
set tiles {}
for {set row 0} {$row < $segment_count / $tile_chain_count} {incr row} {
  if {![dict exists $tile_rows $row]} {
    error "Scan: no tile u_tile_$row"
  }
  lappend tiles [dict get $tile_rows $row]
}
set die [$block getDieArea]
set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]

# Top scan flops
# The TAP, on tck, and the reset synchronizers stay out of the chains. A
# synchronizer's first stage is followed by its own second stage, so that no
# segment ends on it and it drives no other flop.
set flops {}
set followers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]
      || [string match u_tap.* $name] || [string match u_reset_sync* $name]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if {$clock eq "tck"} {
    continue
  }
  if {$clock ni {clk reg_clk}} {
    error "Scan: no clock port found behind $name"
  }
  set box [$inst getBBox]
  dict set flops $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  if {[string match *u_sync_*first_q* $name]} {
    set second [$block findInst [string map {first_q second_q} $name]]
    if {$second ne "NULL"} {
      dict set followers $inst $second
    }
  }
}
set flop_count [dict size $flops]
if {$flop_count < $segment_count} {
  error "Scan: only $flop_count scan flops in the top"
}

# Units of one flop, or of a synchronizer's two stages
set units {}
set paired [dict values $followers]
dict for {inst place} $flops {
  if {$inst in $paired} {
    continue
  }
  set members [list $inst]
  if {[dict exists $followers $inst]} {
    lappend members [dict get $followers $inst]
  }
  lappend units [concat $place [list $members]]
}

# Segment lengths and their tiles
# Segments of a west tile take the west half of the flops, and in each half
# the southern flops go to the southern tiles.
set base [expr {$flop_count / $segment_count}]
set longer [expr {$flop_count % $segment_count}]
set west_segments {}
set east_segments {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set tile [lindex $tiles [expr {$segment / $tile_chain_count}]]
  set box [$tile getBBox]
  set entry [list $segment [expr {$base + ($segment < $longer ? 1 : 0)}] [$box yMin]]
  if {[$box xMax] <= $spine_x} {
    lappend west_segments $entry
  } else {
    lappend east_segments $entry
  }
}
set west_count 0
foreach entry $west_segments {
  incr west_count [lindex $entry 1]
}

set units [lsort -integer -index 0 $units]
set west_units {}
set east_units {}
set taken 0
foreach unit $units {
  if {$taken < $west_count} {
    lappend west_units $unit
    incr taken [llength [lindex $unit 3]]
  } else {
    lappend east_units $unit
  }
}
if {$taken != $west_count} {
  # A pair straddled the split, so its last single moves east instead
  for {set index [expr {[llength $west_units] - 1}]} {$index >= 0} {incr index -1} {
    if {[llength [lindex $west_units $index 3]] == 1} {
      lappend east_units [lindex $west_units $index]
      set west_units [lreplace $west_units $index $index]
      break
    }
  }
}

# Bands of each half by height, each walked as a snake
set segments [lrepeat $segment_count {}]
foreach {half_segments half_units} [list $west_segments $west_units $east_segments $east_units] {
  set by_x [lsort -integer -index 0 $half_units]
  set width [expr {max(1, [lindex $by_x end 0] - [lindex $by_x 0 0])}]
  set half_units [lsort -integer -index 1 $half_units]
  foreach entry [lsort -integer -index 2 [lsort -integer -index 0 $half_segments]] {
    lassign $entry segment length
    set band {}
    set filled 0
    while {$filled < $length} {
      set index 0
      while {$index < [llength $half_units]
             && $filled + [llength [lindex $half_units $index 3]] > $length} {
        incr index
      }
      if {$index == [llength $half_units]} {
        error "Scan: segment $segment cannot be filled to $length flops"
      }
      set unit [lindex $half_units $index]
      set half_units [lreplace $half_units $index $index]
      lappend band $unit
      incr filled [llength [lindex $unit 3]]
    }

    set y_low [lindex [lsort -integer -index 1 $band] 0 1]
    set height [expr {max(1, [lindex [lsort -integer -index 1 $band] end 1] - $y_low)}]
    set pitch [expr {sqrt(2.0 * $height * $width / $length)}]
    set strip_count [expr {max(2, 2 * round($height / (2.0 * $pitch)))}]
    set strips [lrepeat $strip_count {}]
    foreach unit $band {
      set strip [expr {min($strip_count - 1, ([lindex $unit 1] - $y_low) * $strip_count / $height)}]
      lset strips $strip [concat [lindex $strips $strip] [list $unit]]
    }

    # reg_clk flops first, so that a segment changes clock once at most
    set order {}
    foreach clock {reg_clk clk} {
      for {set strip 0} {$strip < $strip_count} {incr strip} {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach unit [lsort -integer $direction -index 0 [lindex $strips $strip]] {
          if {[lindex $unit 2] eq $clock} {
            lappend order {*}[lindex $unit 3]
          }
        }
      }
    }
    lset segments $segment $order
  }
}

# Lockup latch on the launching clock, at a given point
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_width [$latch_master getWidth]
proc scan_lockup {block master name clock data x y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Port, segment, latch, tile chain, port
set records {}
set link 0
for {set chain 0} {$chain < $segment_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set launching ""
  set latches {}
  set clocks {}
  foreach flop [lindex $segments $chain] {
    set clock [lindex [dict get $flops $flop] 2]
    if {$launching ne "" && $clock ne $launching} {
      lassign [$flop getLocation] x y
      set name "scan_lockup_clock_$chain"
      set latch [scan_lockup $block $latch_master $name $launching $net $x $y]
      set net [[$latch findITerm Q] getNet]
      lappend latches [format {{"name": "%s", "clock": "%s", "at": "clock change"}} $name $launching]
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set launching $clock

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

  # Lockup latch beside the tile's scan-in pin, on the spine side
  set tile [lindex $tiles [expr {$chain / $tile_chain_count}]]
  set tile_chain [expr {$chain % $tile_chain_count}]
  set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
  set pin_box [$tile_input getBBox]
  set tile_box [$tile getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$pin_box xMax]} {
    set x [expr {[$tile_box xMin] - $latch_width}]
  } else {
    set x [$tile_box xMax]
  }
  set name "scan_lockup_$chain"
  set latch [scan_lockup $block $latch_master $name $launching $net $x $pin_y]
  lappend latches [format {{"name": "%s", "clock": "%s", "at": "tile"}} $name $launching]

  # The RTL ties the tile's scan-in low and drives the unit's scan-out from a
  # tie cell. Both constants go, with any tie cell that then drives nothing.
  set released {}
  set old [$tile_input getNet]
  if {$old ne "NULL"} {
    $tile_input disconnect
    lappend released $old
  }
  $tile_input connect [[$latch findITerm Q] getNet]

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    lappend released $old
  }

  foreach old $released {
    if {[llength [$old getBTerms]] > 0} {
      continue
    }
    set loads 0
    set ties {}
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }

  set tile_output [$tile findITerm "scan_out\[$tile_chain\]"]
  set net [$tile_output getNet]
  if {$net eq "NULL"} {
    set name "scan_out\[$chain\]"
    if {[$block findNet $name] ne "NULL"} {
      set name "scan_out_$chain"
    }
    set net [odb::dbNet_create $block $name]
    $tile_output connect $net
  }
  $port connect $net

  set names {}
  foreach flop [lindex $segments $chain] {
    lappend names [format {"%s"} [string map {\\ \\\\ \" \\\"} [$flop getName]]]
  }
  set tile_length [lindex $tile_lengths $tile_chain]
  set length [expr {[llength $names] + $tile_length}]
  set clock_names {}
  foreach clock $clocks {
    lappend clock_names [format {"%s"} $clock]
  }
  lappend records [format {    {"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]",
     "clocks": [%s], "latches": [%s],
     "tile": "%s", "tile_chain": %d, "tile_length": %d, "length": %d, "parity": %d,
     "segment": [%s]}} $chain $chain $chain [join $clock_names {, }] [join $latches {, }] \
    [$tile getName] $tile_chain $tile_length $length [expr {$length % 2}] [join $names {, }]]
}

# Chain record for the checks, the simulation and the documents
set chain_file [file join $::env(RESULTS_DIR) scan_chains.json]
set stream [open $chain_file w]
puts $stream [format "{\n  \"design\": \"%s\",\n  \"tile_record\": \"%s\",\n  \"chains\": \[\n%s\n  \]\n}" \
  [$block getName] $tile_record [join $records ",\n"]]
close $stream
file copy -force $chain_file [file join $::env(RESULTS_DIR) scan_chains_place.json]

set lengths {}
foreach order $segments {
  lappend lengths [llength $order]
}
set lengths [lsort -integer $lengths]
puts "Scan: $flop_count top flops in $segment_count segments of [lindex $lengths 0] to [lindex $lengths end],\
  tile chains of [join $tile_lengths {, }], record in $chain_file"
