# Global routing of the top: capacity, and the clocks' upper levels

# The band under the tiles is dense along the spine's strip, and the
# detailed router closes it with tracks to spare, so the global router
# holds back 10% of each layer's tracks instead of the platform's 25%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# Over the SRAMs M6 is the band's only east-west layer, and the spine
# crosses every SRAM column on it, so M6 keeps all its tracks.
set_global_routing_layer_adjustment M6-M6 0.0

# The band has no tile above it, so the clocks' trunks and trees take
# the two top signal layers, as the floorplan plans, and keep off the
# rows' crowded lower layers. Leaf trees and delay chains route freely.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(core_clk|ring_clk)_(entry|trunk|root|branch|tap|west)(_|$)} [$net getName]]} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 [get_nets $trunk_nets]

puts "Route layers: [llength $trunk_nets] trunk and tree nets on M6 and M7"
