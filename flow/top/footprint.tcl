# Top pins: the DFE bus and lanes on the south edge, the rest on the west edge

source $::env(FLOW_COMMON)/pins.tcl
source $::env(FLOW_ROOT)/top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set core [$block getCoreArea]

# DFE pins under the west region, lane k under tile k's lane pins
set west_end [ord::dbu_to_microns [expr {[lindex [dict get $geometry tile0] 0] - [ord::microns_to_dbu $::env(TOP_CHANNEL)]}]]
set spans [dict create dfe [list [expr {[ord::dbu_to_microns [$core xMin]] + 2.0}] [expr {$west_end - 2.0}]]]
for {set k 0} {$k < 8} {incr k} {
  set tile_x [lindex [dict get $geometry tile$k] 0]
  dict set spans lane$k [list \
    [ord::dbu_to_microns [expr {$tile_x + [dict get $geometry lane_min]}]] \
    [ord::dbu_to_microns [expr {$tile_x + [dict get $geometry lane_max] + [ord::microns_to_dbu 0.2]}]]]
}

# Clock and resets beside the SRAM band, ring and scan above
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
dict set spans clock [list [expr {$core_y0 + 10.0}] [expr {$core_y0 + 20.0}]]
dict set spans ring [list [expr {$core_y0 + 30.0}] [expr {$core_y0 + 40.0}]]
dict set spans scan [list [expr {$core_y0 + 50.0}] [expr {$core_y1 - 5.0}]]

place_pins_in_order $::env(PIN_ORDER_FILE) $spans {*}$::env(PIN_LAYERS)
