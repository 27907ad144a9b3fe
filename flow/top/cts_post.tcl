# Link clock gate and queue SRAM clock pins on the tree, then timing repair

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead 40.0
set reach [ord::microns_to_dbu 40.0]
set block [ord::get_db_block]

# Link clock gate and op_ready's registers on the tree
# Both grades hold the port registers' clock within 55.6 ps of their mean
# (5% of 1.111 ns). The operand ports' registers sit behind the link's clock
# gate, and the gate takes its clock from the tree net within 60 um that
# brings its registers nearest the tree's own target, the mean arrival of
# every clk register, at the slow corner. The gate is not moved earlier than
# that, because its enable path from op_valid is short of time at 1.111 ns.
# op_ready leaves 1.111 - 0.68 ns less the uncertainty, and its registers'
# clock must stay near READY_CEILING_PS (280 ps) for clock-to-output, gate,
# wire and OCV. Where the tree clocks its register or the reset flop that
# gates it later than 10 ps inside that ceiling, the flop is hung on the tree
# net that brings it nearest the middle between the ceiling and the early
# end of the port registers' spread (PORT_SPREAD_MAX_PS below their mean),
# which leaves routing room on both sides.
proc register_clock_pins {net} {
  set pins {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match ICG* $master] && [[$sink getMTerm] getName] eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet]]
        }
      }
    } elseif {[[$sink getMTerm] getName] eq "CLK" && [regexp {DFF|SDF} $master]} {
      lappend pins [sta::db_to_sta_pin $sink]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Buffer outputs of the clk tree within reach of a point, the SRAMs' aside
proc tree_nets_near {block x y reach} {
  set found {}
  set nets [list [[[$block findBTerm clk] getNet] getName]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [dict exists $seen [[$output getNet] getName]]} continue
      dict set seen [[$output getNet] getName] 1
      lappend nets [[$output getNet] getName]
      lassign [$inst getLocation] bx by
      if {abs($bx - $x) + abs($by - $y) <= $reach && ![string match sram_clock* [[$output getNet] getName]]} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

# Hang CLOCK_ITERM on the net of CANDIDATES that brings PINS nearest TARGET,
# never later than CEILING; returns the net and the arrival
proc retap {clock_iterm pins candidates target ceiling} {
  set best [$clock_iterm getNet]
  estimate_parasitics -placement
  set best_arrival [mean_arrival $pins]
  foreach net $candidates {
    $clock_iterm disconnect
    $clock_iterm connect $net
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
    set over [expr {$arrival > $ceiling}]
    set best_over [expr {$best_arrival > $ceiling}]
    if {($best_over && !$over) || ($over == $best_over && abs($arrival - $target) < abs($best_arrival - $target))} {
      set best $net
      set best_arrival $arrival
    }
  }
  $clock_iterm disconnect
  $clock_iterm connect $best
  estimate_parasitics -placement
  return [list $best $best_arrival]
}

set link_gate [$block findInst u_link.u_clock_gate.icg]
set link_pins [register_clock_pins [[$link_gate findITerm GCLK] getNet]]
set all_pins [register_clock_pins [[$block findBTerm clk] getNet]]
estimate_parasitics -placement
set target [mean_arrival $all_pins]
set gate_clock [$link_gate findITerm CLK]
puts [format "Link gate on %s: its %d registers at %.1f ps, tree target %.1f ps" \
  [[$gate_clock getNet] getName] [llength $link_pins] [mean_arrival $link_pins] $target]
lassign [$link_gate getLocation] x y
lassign [retap $gate_clock $link_pins [tree_nets_near $block $x $y [ord::microns_to_dbu 60.0]] $target 1e9] best best_arrival
puts [format "Link gate on %s: its registers at %.1f ps" [$best getName] $best_arrival]

# op_ready's registers, from its fan-in, against the port registers' mean
set spread_max $::env(PORT_SPREAD_MAX_PS)
set ready_ceiling [expr {$::env(READY_CEILING_PS) - 10.0}]
set port_pins {}
foreach pin [get_fanout -from [get_ports {op_valid op_cmd* op_fmt* op_acc* op_sel* op_row* op_col*}] -endpoints_only -flat] {
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  if {[llength $clock_pin] && [regexp {DFF|SDF} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend port_pins [get_full_name $clock_pin]
  }
}
set ready_cells {}
foreach pin [get_fanin -to [get_ports {op_ready drain_*}] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin]} {
    lappend port_pins [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to [get_ports op_ready] -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend ready_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_pins [lsort -unique $port_pins]
set ready_cells [lsort -unique $ready_cells]
if {![llength $ready_cells]} {
  utl::error FLW 6 "no register drives op_ready"
}
set port_mean [mean_arrival [get_pins $port_pins]]
set ready_target [expr {($port_mean - $spread_max + $::env(READY_CEILING_PS)) / 2.0}]
if {$port_mean - $spread_max > $::env(READY_CEILING_PS)} {
  utl::error FLW 8 [format "the port registers' mean %.1f ps leaves op_ready no room under %s ps" $port_mean $::env(READY_CEILING_PS)]
}
puts [format "op_ready: %d registers, port registers' mean %.1f ps, target %.1f ps, ceiling %.1f ps" \
  [llength $ready_cells] $port_mean $ready_target $ready_ceiling]
foreach name $ready_cells {
  set inst [$block findInst $name]
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq ""} {
    utl::error FLW 7 "$name has no CLK pin"
  }
  set pins [list [sta::db_to_sta_pin $clock_iterm]]
  set arrival [mean_arrival $pins]
  if {$arrival <= $ready_ceiling} {
    puts [format "op_ready register %s stays on %s at %.1f ps" $name [[$clock_iterm getNet] getName] $arrival]
    continue
  }
  lassign [$inst getLocation] x y
  lassign [retap $clock_iterm $pins [tree_nets_near $block $x $y [ord::microns_to_dbu 60.0]] $ready_target $ready_ceiling] \
    best best_arrival
  puts [format "op_ready register %s on %s at %.1f ps" $name [$best getName] $best_arrival]
}

# Queue SRAM clock buffers
# The SRAMs ask 50 ps of hold on every input. Each SRAM gets a clock buffer of
# its own beside its clock pins, fed from the tree net within 40 um that
# brings the pins nearest 40 ps ahead of the earliest register that drives
# the SRAM, so that its inputs get the hold without hold buffers. A pin hung
# straight on a tree net came 30 ps late, with a 99 ps edge, behind the long
# wire and the net's other loads.

# Buffer outputs of the tree below the SRAMs' old clock net
set tree_outputs {}
set nets [list $::sram_clock_root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_outputs $output
        lappend nets [$output getNet]
      }
    }
  }
}

set pins_by_macro {}
foreach iterm $::sram_clock_pins {
  dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}
set sizes {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8} {
  lappend sizes [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
}
set buffer_master [lindex $sizes 2]
set index 0
dict for {name iterms} $pins_by_macro {
  set arrivals {}
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach launch [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    foreach clock_pin [get_pins -quiet -of_objects $launch -filter "name == CLK"] {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 4 "no register drives $name"
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set target [expr {$earliest - $lead}]

  # Buffer just east of the clock pins, on the spine side
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set pin_box [[lindex $iterms 0] getBBox]
  $buffer setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 1.0]}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set x [$pin_box xMax]
  set y [$pin_box yMin]

  # The tree's levels lie about 25 ps apart, so the buffer's size is chosen
  # with its net to come nearer the target
  set clock_pin [get_pins $name/rclk]
  set input [$buffer findITerm A]
  set best ""
  foreach output $tree_outputs {
    lassign [[$output getInst] getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > $reach} continue
    $input connect [$output getNet]
    foreach size $sizes {
      $buffer swapMaster $size
      estimate_parasitics -placement
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
        set best [$output getNet]
        set best_size $size
        set best_arrival $arrival
      }
    }
    $input disconnect
  }
  if {$best eq ""} {
    utl::error FLW 5 "no clock tree net within 40 um of $name"
  }
  $input connect $best
  $buffer swapMaster $best_size
  set_dont_touch [get_cells sram_clock_buffer_$index]
  puts [format "%s on %s through sram_clock_buffer_%d (%s) at %.1f ps, %.1f ps ahead of the earliest of its %d registers" \
    $name [$best getName] $index [$best_size getName] $best_arrival [expr {$earliest - $best_arrival}] [llength $arrivals]]
  incr index
}
detailed_placement

# Port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(SCAN_RESTITCH_TCL)

repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
