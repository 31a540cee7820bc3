# Places of the tiles, SRAMs and lanes in the top

# Tile k stands in the north row, flush with the core's east and north
# edges, with channels of TOP_CHANNEL between. SRAM k stands upright
# under it, flush with the south edge, its pin edge to the west and just
# east of the tile's ser_data pins, so the chain buffer's logic lies in
# the gap west of it, below the tile's feed pins.
proc top_geometry {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set tile [$db findMaster dstx_tile]
  set sram [$db findMaster fakeram7_256x32]
  set tech [[ord::get_db] getTech]
  set tracks [[$block findTrackGrid [$tech findLayer [lindex $::env(PIN_LAYERS) 0]]] getGridX]
  set track [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]

  # Lane pins of the tile, from its view
  set lane_min ""
  set lane_max ""
  foreach mterm [$tile getMTerms] {
    if {[string match "ser_data*" [$mterm getName]]} {
      set box [$mterm getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set lane_min [expr {$lane_min eq "" ? $centre : min($lane_min, $centre)}]
      set lane_max [expr {$lane_max eq "" ? $centre : max($lane_max, $centre)}]
    }
  }
  if {$lane_min eq ""} {
    error "top geometry: the tile view has no ser_data pins"
  }
  set sram_offset [expr {$lane_max + [ord::microns_to_dbu 2.0]}]
  set sram_offset [expr {(($sram_offset + $track - 1) / $track) * $track}]

  # Tiles go on the vertical pins' tracks, at one pitch rounded down so
  # that no channel grows past TOP_CHANNEL.
  set pitch [expr {(([$tile getWidth] + $channel) / $track) * $track}]
  set last_x [expr {(([$core xMax] - [$tile getWidth]) / $track) * $track}]
  set geometry [dict create lane_min $lane_min lane_max $lane_max]
  for {set k 0} {$k < 8} {incr k} {
    set tile_x [expr {$last_x - (7 - $k) * $pitch}]
    set tile_y [expr {[$core yMax] - [$tile getHeight]}]
    dict set geometry tile$k [list $tile_x $tile_y]
    dict set geometry sram$k [list [expr {$tile_x + $sram_offset}] [$core yMin]]
  }
  return $geometry
}

# Chain index of a macro instance, from the first index in its name
# (u_tile[3], gen_chain[3].u_buffer.u_sram.u_macro)
proc top_chain_index {inst} {
  if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    return $index
  }
  error "top geometry: no chain index in [$inst getName]"
}
