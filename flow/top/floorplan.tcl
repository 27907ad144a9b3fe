# Die from the tile abstract

set tile [[ord::get_db] findMaster mxu_tile]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]

# Spine S and channel C fixed at RTL freeze, with the tile's outline
if {abs($tile_width - $::env(TILE_WIDTH)) > 1e-3 || abs($tile_height - $::env(TILE_HEIGHT)) > 1e-3} {
  error [format "Floorplan: the tile is %.3f x %.3f um, not the frozen %s x %s um" \
    $tile_width $tile_height $::env(TILE_WIDTH) $::env(TILE_HEIGHT)]
}
set spine_width $::env(TOP_SPINE)
set channel $::env(TOP_CHANNEL)

set die_width [expr {2 * $tile_width + $spine_width}]
set die_height [expr {4 * $tile_height + 3 * $channel}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Tile %.3f x %.3f um, spine %.3f um, channel %.3f um, die %s" \
  $tile_width $tile_height $spine_width $channel $::env(DIE_AREA)]
