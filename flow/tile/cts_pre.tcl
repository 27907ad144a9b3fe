# Tile clock tree, before the build

# The platform estimates clock wires at 51 ohm/um, well above the 19 of M5
# where the tree's long wires go, so the builder sizes the tree on M5's values
set_wire_rc -clock -layer M5

# Skew bound
source $::env(CTS_SKEW_TCL)

# Clock gates at their flops
# Placement leaves a gate between its enable flop and its flops, up to 11 um
# from them. Each gate moves to the centroid of the flops that it clocks, so
# that the tree below it stays short, and the placement is legalised again.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set flops 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr flops
  }
  if {$flops == 0} {
    error "Clock gate [$gate getName] clocks no flop"
  }
  $gate setLocation [expr {$sum_x / $flops}] [expr {$sum_y / $flops}]
}
detailed_placement
