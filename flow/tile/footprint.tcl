# Tile pins, all on the south edge

source $::env(FLOW_COMMON)/pins.tcl

# Feed and reset west of the centre, the clock at the centre, outputs
# east of it, ring and scan at the ends.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set centre [expr {$width / 2.0}]
set spans [dict create \
  west_end [list [expr {0.03 * $width}] [expr {0.17 * $width}]] \
  feed [list [expr {0.20 * $width}] [expr {$centre - 1.0}]] \
  clock [list [expr {$centre - 0.5}] [expr {$centre + 0.5}]] \
  output [list [expr {$centre + 1.0}] [expr {$centre + 5.0}]] \
  east_end [list [expr {0.90 * $width}] [expr {0.97 * $width}]]]

place_pins_in_order $::env(PIN_ORDER_FILE) $spans {*}$::env(PIN_LAYERS)
