# Tiles and SRAMs, found by master and chain index, fixed in place

source $::env(FLOW_ROOT)/top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]

set placed [dict create dstx_tile 0 fakeram7_256x32 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    dstx_tile {set key tile}
    fakeram7_256x32 {set key sram}
    default {continue}
  }
  set index [top_chain_index $inst]
  lassign [dict get $geometry $key$index] x y
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -orientation R0
  $inst setPlacementStatus FIRM
  dict incr placed $master
}
dict for {master count} $placed {
  if {$count != 8} {
    error "top macros: $count of $master placed, not 8"
  }
}

puts "Top macros: 8 tiles and 8 SRAMs fixed"
