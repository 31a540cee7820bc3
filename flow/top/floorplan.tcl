# Top outline from the tile's abstract and the SRAM

# From south to north: the SRAM band, flush with the core's south edge,
# then the row of tiles, flush with its north edge. The width follows
# from the aspect ratio, and what the eight tiles and their channels
# leave over at the west end is the west region.
set db [ord::get_db]
set tile [$db findMaster dstx_tile]
set sram [$db findMaster fakeram7_256x32]
if {$tile eq "NULL" || $sram eq "NULL"} {
  error "top floorplan: the tile or SRAM view is missing"
}
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

set site "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set band $::env(TOP_SRAM_BAND)
set channel $::env(TOP_CHANNEL)
set margin [expr {4 * $row_height}]
set rows [expr {int(ceil(($band + $tile_height) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set sites [expr {int(ceil(($::env(TOP_ASPECT) * $die_height - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set west [expr {$core_width - 8 * $tile_width - 7 * $channel}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Top outline: die %.3f x %.3f um (%.2f:1), tiles %.3f x %.3f um, west region %.3f um wide with its channel" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height $west]

# Reset bypasses
# Repair must not remap their gates, since a rebuilt multiplexer can give
# the raw reset port a path that case analysis on test_mode does not cut.
set bypass_gates [get_cells -quiet {u_core_reset_sync.u_bypass.* u_ring_reset_sync.u_bypass.*}]
if {[llength $bypass_gates] != 8} {
  error "reset bypass: [llength $bypass_gates] kit gates found, 8 expected"
}
set_dont_touch $bypass_gates
