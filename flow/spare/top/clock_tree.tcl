# Clock trunks, balanced trees and taps, built before the leaf trees
# Release 1.3's copy of the release's script, with the tile's measured insertion

# Each clock enters at the west edge and runs through unloaded trunk
# buffers to a root in the middle of the tile row. From there a binary
# tree halves the row at each level down to one tap under each tile's
# clock pin, and a branch with as many levels runs back west to the
# west region. A tap drives its tile's clock pin and two delay chains,
# one to the leaf net of its column's plain registers and one to the
# net of its column's clock gates. The chains hold each group back so
# that all of them reach their registers when the tile's registers see
# the clock, by the tile's insertion delay from its Liberty view. The
# leaf and gate nets go to the tree builder (CTS_ARGS), and the SRAM
# clock pins stay off them until the leaf trees stand.

source $::env(FLOW_ROOT)/top/geometry.tcl
source $::env(FLOW_ROOT)/top/clock_common.tcl
source $::env(FLOW_ROOT)/spare/top/tile_insertion.tcl
set ::clock_geometry [top_geometry]

# Clock trees of both clocks, core_clk's a few rows under ring_clk's
set rows [expr {[lindex $::env(TOP_HALO) 1] / 0.27}]
set core_leaf_nets [build_clock_tree core_clk [expr {int($rows) + 3}]]
set ring_leaf_nets [build_clock_tree ring_clk [expr {int($rows) + 6}]]

# Trunk, tree and chains stay as built; the tree builder takes the leaf
# and gate nets and the nets behind the clock gates.
foreach inst $::clock_buffers {
  set_dont_touch [$inst getName]
}
global_connect
set gated_nets [gated_clock_nets [ord::get_db_block]]
set ::env(CTS_ARGS) [list -clk_nets [concat $core_leaf_nets $ring_leaf_nets $gated_nets] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets]
puts "Clock tree: [llength $::clock_buffers] trunk, tree and delay buffers, [llength $core_leaf_nets] and [llength $ring_leaf_nets] leaf nets, [llength $gated_nets] gated nets"
