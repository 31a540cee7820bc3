# Tile outline from the netlist's cell area

# Flops are counted at the area of their scan twins, because the swap
# to SDFH follows right after the floorplan and the core must hold 58%
# with scan in place.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    set twin [$db findMaster "SDFH${drive}_ASAP7_75t_${flavor}"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set site "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Taps take one site every 25 um of row
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT)
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set tap_share [expr {(2.0 + $core_width / 25.0) * $site_width / $core_width}]
set core_area [expr {$core_area * (1.0 + $tap_share)}]

set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set rows [expr {int(ceil($sites * $site_width * $aspect / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margin of 20 sites and 4 rows around the core
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Tile outline: cell area %.1f um2 with scan flops, core %.3f x %.3f um (%d rows), die %.3f x %.3f um, %.1f%% of the core" \
  $cell_area $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
