# Release 1.1: the update counter, added to the routed 1.0 top

# Libraries and the routed 1.0 top
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
}
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# Cells barred as in the top's flow settings: flops, latches and clock
# gates stay LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
file mkdir $reports

# Database names escape the brackets of a bit's name
proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc only {items what} {
  if {[llength $items] != 1} {
    error "ECO: [llength $items] matches for $what"
  }
  return [lindex $items 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Input pin of a buffer or inverter, else NULL
proc repeater_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Port at the root of a net through buffers and inverters, or "" where a
# clock gate or any other cell stands in the way. With through_gates set, a
# clock gate passes its clock input on, as it does in shift mode.
proc root_port {net {through_gates 0}} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [repeater_input [$driver getInst]]
    if {$input eq "NULL" && $through_gates && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
puts "ECO: start with [dict size $before_insts] instances"

# The read-data register, whose 32 input nets the read stage cuts
set hold_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_register_port\.hold_q\\\[(\d+)\\\]} [$inst getName] -> bit]} {
    dict set hold_flops $bit $inst
  }
}
if {[dict size $hold_flops] != 32} {
  error "ECO: [dict size $hold_flops] read-data register bits found"
}

# Region beside the register block
# The bounding box of the read-data register, widened by a margin, on whole
# rows. Only the fillers inside it make way.
set margin [expr {int($::env(ECO_MARGIN_UM) * [$block getDbUnitsPerMicron])}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {bit inst} $hold_flops {
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set region [list [expr {int($x_min) - $margin}] [expr {(int($y_min - $margin) / $row_height) * $row_height}] \
  [expr {int($x_max) + $margin}] [expr {((int($y_max + $margin) + $row_height - 1) / $row_height) * $row_height}]]
lassign $region region_x0 region_y0 region_x1 region_y1
set region_center [list [expr {($region_x0 + $region_x1) / 2}] [expr {($region_y0 + $region_y1) / 2}]]
puts [format "ECO: region %.3f %.3f %.3f %.3f um" {*}[lmap value $region {expr {$value / 1000.0}}]]
set stream [open $reports/region.txt w]
puts $stream [lmap value $region {expr {$value / 1000.0}}]
close $stream

proc inside_region {inst} {
  global region_x0 region_y0 region_x1 region_y1
  set box [$inst getBBox]
  return [expr {[$box xMin] >= $region_x0 && [$box xMax] <= $region_x1 && [$box yMin] >= $region_y0 && [$box yMax] <= $region_y1}]
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Sources of the module's inputs
# Each is a 1.0 register found by name. Flops keep only QN, so an input
# taken from QN gets an inverter of its own.
proc register_output {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  set flop [only $found $pattern]
  foreach pin {Q QN} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list $pin [$iterm getNet]]
    }
  }
  error "ECO: [$flop getName] has no connected output"
}

set sources [dict create \
  update_valid [register_output {^u_issue\.update_valid_q\$}] \
  access [register_output {^u_register_port\.access_q\$}] \
  access_write [register_output {^u_register_port\.write_q\$}]]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set sources "access_address\[$bit\]" [register_output "^u_register_port\\.address_q\\\\\\\[$bit\\\\\\\]\\\$"]
}

# Main late reset: the bypass's net, or a buffer's net behind it, whose
# driver is nearest the region
set reset_bypass [$block findInst u_reset_sync_main.bypass_late]
if {$reset_bypass eq "NULL"} {
  error "ECO: no u_reset_sync_main.bypass_late"
}
set reset_nets [list [[$reset_bypass findITerm Y] getNet]]
set reset_net [lindex $reset_nets 0]
set reset_best [distance [center $reset_bypass] $region_center]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    lappend reset_nets $net
    set far [distance [center $inst] $region_center]
    if {$far < $reset_best} {
      set reset_best $far
      set reset_net $net
    }
  }
}
puts "ECO: reset from [$reset_net getName], driver [expr {$reset_best / 1000.0}] um from the region"

# Ungated clk leaves
# Leaf nets of the clk tree whose root is the clk port through buffers and
# inverters alone, nearest first by the mean place of their flops
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [center [$iterm getInst]]
    }
  }
  if {[llength $sinks] == 0 || [root_port $net] ne "clk"} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap place $sinks {lindex $place 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $sinks {lindex $place 1}]] / [llength $sinks]}]
  lappend leaves [list $net [list $x $y] [llength $sinks]]
}
set leaves [lrange [lsort -real -index 0 [lmap leaf $leaves {list [distance [lindex $leaf 1] $region_center] {*}$leaf}]] 0 [expr {$::env(ECO_LEAVES) - 1}]]
foreach leaf $leaves {
  lassign $leaf far net place sinks
  puts [format "ECO: leaf %s, %d flops, %.1f um from the region" [$net getName] $sinks [expr {$far / 1000.0}]]
}

# Chains
# Each chain's input net runs from its scan-in port, through the port's
# buffer and any hold buffers, to the first flop of the top segment. The
# shortest chains whose first flop is on clk take a new flop at their head,
# which keeps the link to that flop on one clock. A first flop behind a clock
# gate counts, since scan_en opens every gate during the shift.
set lengths {}
foreach {index length} [exec python3 [file dirname [info script]]/chains.py lengths $::env(ECO_CHAIN_RECORD)] {
  dict set lengths $index $length
}
set heads {}
dict for {index length} $lengths {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set first NULL
  for {set depth 0} {$depth < 16 && $first eq "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first $iterm
      } elseif {[repeater_input $inst] ne "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$first eq "NULL"} {
      if {$next eq "NULL"} {
        error "ECO: chain $index has no first flop behind scan_in"
      }
      set net $next
    }
  }
  set clock [root_port [[[$first getInst] findITerm CLK] getNet] 1]
  if {$clock eq "clk"} {
    lappend heads [list $length $index $net $first]
  }
}
set heads [lsort -integer -index 0 [lsort -integer -index 1 $heads]]

global_route -start_incremental

# Nets that the router may redraw: those that the ECO changes, and those of
# the 1.0 top that have a pin or a wire in the region, where the new wires go
set near_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$wire getBBox]
  if {$box ne "NULL" && [$box xMax] >= $region_x0 && [$box xMin] <= $region_x1 && [$box yMax] >= $region_y0 && [$box yMin] <= $region_y1} {
    incr near_nets
  }
}
puts "ECO: $near_nets routed nets of the 1.0 top reach the region"

# Fillers out of the region
set removed {}
foreach inst [$block getInsts] {
  if {[is_filler $inst] && [inside_region $inst]} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set stream [open $reports/fillers.txt w]
puts $stream [join [lsort -dictionary $removed] "\n"]
close $stream
puts "ECO: [llength $removed] fillers removed in the region"

# New cells
# The module's cells under its instance name, its flops as the scan flops
# of the same drive, and an inverter for each input taken from QN
source $::env(ECO_CELLS)
set prefix u_updates.
set changed_nets {}
set port_nets [dict create]
dict for {bit flop} $hold_flops {
  set iterm [$flop findITerm D]
  dict set port_nets "read_in\[$bit\]" [$iterm getNet]
  lappend changed_nets [$iterm getNet]
}
dict set port_nets rst_n $reset_net
lappend changed_nets $reset_net
set added {}
dict for {port source} $sources {
  lassign $source pin net
  lappend changed_nets $net
  if {$pin eq "Q"} {
    dict set port_nets $port $net
    continue
  }
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] [escaped "${prefix}input_invert_$port"]]
  set inverted [odb::dbNet_create $block [escaped "${prefix}$port"]]
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted
  dict set port_nets $port $inverted
  lappend added $inverter
}

set scan_enable_nets {}
set new_flops {}
foreach cell $module_cells {
  lassign $cell name master pins
  if {[regexp {^DFFHQN(x\d_ASAP7_75t_\w+)$} $master -> variant]} {
    set master SDFH$variant
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped "$prefix$name"]]
  if {$inst eq "NULL"} {
    error "ECO: cannot make $name of $master"
  }
  lappend added $inst
  foreach {pin net_name} $pins {
    if {$pin eq "CLK" && [string match SDFH* $master]} {
      lappend new_flops $inst
      continue
    }
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set net [$block findNet [escaped "$prefix$net_name"]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped "$prefix$net_name"]]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}

# The read stage's outputs take over the register's D pins
dict for {bit flop} $hold_flops {
  set out [$block findNet [escaped "${prefix}read_out\[$bit\]"]]
  if {$out eq "NULL"} {
    error "ECO: the module drives no read_out\[$bit\]"
  }
  set iterm [$flop findITerm D]
  $iterm disconnect
  $iterm connect $out
}
puts "ECO: [llength $added] cells added, [llength $new_flops] of them flops"

# Placement
# Each new cell starts at the mean place of the pins it shares with 1.0
# cells, or with new cells already placed, inside the region. Legalisation
# then moves only new cells, the 1.0 cells being locked.
proc neighbour_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && (![dict exists $placed $neighbour] || [dict get $placed $neighbour])} {
        lappend places [center $neighbour]
      }
    }
  }
  return $places
}

set placed [dict create]
foreach inst $added {
  dict set placed $inst 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set places [neighbour_places $inst $placed]
    if {[llength $places] == 0} {
      set x [lindex $region_center 0]
      set y [lindex $region_center 1]
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
      set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    }
    set x [expr {int(min(max($x, $region_x0), $region_x1 - 2000))}]
    set y [expr {int(min(max($y, $region_y0), $region_y1 - $row_height))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}

proc lock_kept {} {
  global block added kept_status
  set open [dict create]
  foreach inst $added {
    dict set open $inst 1
  }
  set kept_status {}
  foreach inst [$block getInsts] {
    if {![dict exists $open $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set kept_status $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_kept {} {
  global kept_status
  dict for {inst status} $kept_status {
    $inst setPlacementStatus $status
  }
}

proc legalise_new {} {
  global added
  lock_kept
  detailed_placement
  unlock_kept
  foreach inst $added {
    if {![inside_region $inst]} {
      error "ECO: [$inst getName] was legalised outside the region"
    }
  }
}

legalise_new

# Clocks of the new flops
# Each flop takes the nearest of the ungated leaves, and no leaf takes more
# than its share, so that the added load spreads over them.
set share [expr {([llength $new_flops] + [llength $leaves] - 1) / [llength $leaves] + 1}]
set taken [dict create]
foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    lassign $leaf far net place sinks
    if {[dict exists $taken $net] && [dict get $taken $net] >= $share} {
      continue
    }
    set gap [distance [center $flop] $place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  set net [lindex $best 1]
  [$flop findITerm CLK] connect $net
  dict incr taken $net
}
set stream [open $reports/clocks.txt w]
dict for {net count} $taken {
  puts $stream "[$net getName] $count"
  lappend changed_nets $net
}
close $stream

# Scan
# SE comes from the scan enable net of the nearest 1.0 scan flop on the same
# clock leaf, whose enable arrives for that leaf's clock, else of the nearest
# one. Each new flop goes to the head of one chain, shortest chains first.
set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend old_flops [list $inst [center $inst] [[$inst findITerm CLK] getNet]]
  }
}
foreach flop $new_flops {
  set best ""
  set leaf [[$flop findITerm CLK] getNet]
  foreach entry $old_flops {
    lassign $entry other place clock
    set gap [distance [center $flop] $place]
    if {$clock ne $leaf} {
      set gap [expr {$gap + 1e9}]
    }
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $other]
    }
  }
  set enable [[[lindex $best 1] findITerm SE] getNet]
  if {[root_port $enable] ne "scan_en"} {
    error "ECO: the scan enable of [[lindex $best 1] getName] does not come from scan_en"
  }
  [$flop findITerm SE] connect $enable
  lappend changed_nets $enable
}

if {[llength $heads] < [llength $new_flops]} {
  error "ECO: [llength $heads] chains start on clk for [llength $new_flops] new flops"
}
set ordered_flops [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
}}} $new_flops]
set scan_reach [ord::microns_to_dbu 40.0]
set stream [open $reports/insertions.txt w]
foreach flop $ordered_flops head [lrange $heads 0 [expr {[llength $new_flops] - 1}]] {
  lassign $head length index net first
  $first disconnect
  [$flop findITerm SI] connect $net
  set reach [distance [center $flop] [center [$first getInst]]]
  if {$reach > $scan_reach} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] [escaped "${prefix}scan_buffer_$index"]]
    set scan_net [odb::dbNet_create $block [escaped "${prefix}scan_$index"]]
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$buffer findITerm Y] connect $scan_net
    $first connect $scan_net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    lappend added $buffer
  } else {
    $first connect [[$flop findITerm QN] getNet]
  }
  lappend changed_nets $net
  puts $stream "$index [$flop getName]"
  puts [format "ECO: chain %s takes %s, %.1f um from its first flop" $index [$flop getName] [expr {$reach / 1000.0}]]
}
close $stream

# The chain's first 1.0 flop may lie far up the spine, and a new flop's QN
# alone drove such a wire too slowly, so a buffer of the scan ports' size
# drives each link longer than 40 um, as the port's own buffer did.
legalise_new

# Supplies
global_connect

# Global routing of the changed nets
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed_nets] nets of the 1.0 top changed, $near_nets reach the region, [expr {[llength $changed_nets] + $near_nets}] at most to be redrawn"
set stream [open $reports/changed_nets.txt w]
puts $stream [join [lsort -dictionary [lmap net $changed_nets {$net getName}]] "\n"]
close $stream
global_route -end_incremental

# Repair of the new paths
# Only new nets and the changed 1.0 nets are open to buffering, and only
# new cells to sizing. Every other net and every 1.0 cell stays as it is.
proc hold_untouched {on} {
  global block added changed_nets prefix
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  if {!$on} {
    return
  }
  set open [dict create]
  foreach inst $added {
    dict set open $inst 1
  }
  foreach net $changed_nets {
    dict set open $net 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $open $inst]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $open $net] && ![string match ${prefix}* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc report_new_paths {} {
  global prefix
  report_checks -path_delay max -corner slow -through [get_pins ${prefix}*/*] -format end -group_path_count 10
  report_checks -path_delay min -corner fast -through [get_pins ${prefix}*/*] -format end -group_path_count 10
}

estimate_parasitics -global_routing
report_new_paths
global_route -start_incremental
hold_untouched 1
lock_kept

# A new flop at a chain's head can miss hold at its scan input by 40 ps or
# more, which took six buffers in a row. The kit's largest hold delay cell
# gives that in one or two, so hold repair may use it here.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
source $::env(ECO_REPAIR_TCL)
unlock_kept
hold_untouched 0
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
legalise_new
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_new_paths
puts "ECO: [llength $added] cells added after repair"

# Detailed routing
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Fill and checks
# The platform's fill cells in both threshold flavours, as the 1.0 flow laid them
set fillers {}
foreach vt {L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement

# No 1.0 cell may have moved, changed or gone but the listed fillers
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name]} {
    lassign [dict get $before_insts $name] location status master
    if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
      puts "ECO: 1.0 cell $name moved or resized"
      incr moved
    }
    dict unset before_insts $name
  }
}
set lost {}
foreach name [dict keys $before_insts] {
  if {$name ni $removed} {
    lappend lost $name
  }
}
if {$moved > 0 || [llength $lost] > 0} {
  error "ECO: $moved 1.0 cells moved or resized, [llength $lost] removed beyond the fillers"
}

write_db $::env(ECO_RESULTS)/5_route.odb
