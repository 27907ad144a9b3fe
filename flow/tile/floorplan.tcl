# Tile floorplan

# Cells
# The floorplan's timing repair runs before the flow bars any cell, and would
# otherwise swap flops to SLVT.
set_dont_use $::env(DONT_USE_CELLS)

# The floorplan's timing repair sees no wires and no tree, so it keeps no
# setup margin: with the later stages' 20 ps it upsized the netlist at
# 1.111 ns beyond the placed utilization band (run tile-t900c)
set ::env(SETUP_SLACK_MARGIN) 0

# Outline from the synthesized area
# Each flop counts as the scan flop that replaces it after the floorplan
set db [ord::get_db]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x\d)} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu * $dbu)}]

# Outline fixed at RTL freeze
# The keep-out takes no cells, so the utilization counts the area outside it.
# The floorplan check holds the placed utilization to its band.
set keepout $::env(TILE_KEEPOUT)
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set utilization [expr {$cell_area / ($width * $height - $keepout * $keepout)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Tile cells %.1f um^2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $width $height [expr {100 * $utilization}]]
