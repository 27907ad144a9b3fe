# Link clock gate and queue SRAM clock pins on the tree, then timing repair

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead 40.0
set reach [ord::microns_to_dbu 40.0]
set block [ord::get_db_block]

# Link clock gate on an earlier tree net
# The operand ports' registers sit behind the link's clock gate, whose leaf
# came 21 ps after the mean register arrival that the port budgets count
# from. With the budgets' zero hold, each port bit then took three or four
# hold buffers. The gate takes its clock from the tree net within 60 um
# that brings its registers nearest 25 ps ahead of the mean at the fast
# corner, since routing puts them 5 to 20 ps later than this estimate. A
# hold check takes the mean early and the registers late, so their arrival
# is scaled by the ratio of the late to the early derate. This comes before
# the SRAMs' clock buffers, which lead the link's registers.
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
    set total [expr {$total + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set link_gate [$block findInst u_link.u_clock_gate.icg]
set link_pins [register_clock_pins [[$link_gate findITerm GCLK] getNet]]
set all_pins [register_clock_pins [[$block findBTerm clk] getNet]]
estimate_parasitics -placement
set derate_ratio [expr {1.05 / 0.95}]
set target [expr {[mean_arrival $all_pins] - 25.0}]
set gate_clock [$link_gate findITerm CLK]
set best [$gate_clock getNet]
set best_arrival [expr {[mean_arrival $link_pins] * $derate_ratio}]
puts [format "Link gate on %s: its %d registers at %.1f ps, target %.1f ps" \
  [$best getName] [llength $link_pins] $best_arrival $target]
lassign [$link_gate getLocation] x y
set link_reach [ord::microns_to_dbu 60.0]
set candidates {}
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
    if {abs($bx - $x) + abs($by - $y) <= $link_reach && ![string match sram_clock* [[$output getNet] getName]]} {
      lappend candidates [$output getNet]
    }
  }
}
foreach net $candidates {
  $gate_clock disconnect
  $gate_clock connect $net
  estimate_parasitics -placement
  set arrival [expr {[mean_arrival $link_pins] * $derate_ratio}]
  if {abs($arrival - $target) < abs($best_arrival - $target)} {
    set best $net
    set best_arrival $arrival
  }
}
$gate_clock disconnect
$gate_clock connect $best
puts [format "Link gate on %s: its registers at %.1f ps" [$best getName] $best_arrival]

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
