# Placement regions of the top, from the data flow

# Chain buffer k, its reset register and lane k's output register stay
# in the band under tile k, between SRAM k-1 and SRAM k; the DFE input
# registers, the reset synchronizers and the top's ring segment stay in
# the west region. The placer keeps other cells out of a region, so the
# chain regions leave the band's upper 12 um to the spine and the
# settings' distribution, and the west region stops TOP_WEST_OPEN short
# of the first channel, which leaves room for the spine's first stages
# and chain buffer 0's logic where the band meets the west region.

source $::env(FLOW_COMMON)/netlist.tcl
source $::env(FLOW_ROOT)/top/geometry.tcl
set geometry [top_geometry]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set sram [$db findMaster fakeram7_256x32]
set tile [$db findMaster dstx_tile]
lassign $::env(TOP_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set channel [ord::microns_to_dbu $::env(TOP_CHANNEL)]
set band_top [expr {[lindex [dict get $geometry tile0] 1] - $halo_y}]
set spine_strip [ord::microns_to_dbu 12.0]
set west_end [expr {[lindex [dict get $geometry tile0] 0] - $channel}]

# Boxes
set west_box_end [expr {$west_end - [ord::microns_to_dbu $::env(TOP_WEST_OPEN)]}]
set boxes [dict create west [list [$core xMin] [$core yMin] $west_box_end [$core yMax]]]
for {set k 0} {$k < 8} {incr k} {
  set sram_x [lindex [dict get $geometry sram$k] 0]
  if {$k == 0} {
    set left $west_end
  } else {
    set left [expr {[lindex [dict get $geometry sram[expr {$k - 1}]] 0] + [$sram getWidth] + $halo_x}]
  }
  dict set boxes chain$k [list $left [$core yMin] [expr {$sram_x - $halo_x}] [expr {$band_top - $spine_strip}]]
}

# Members
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^gen_chain\\?\[(\d+)\\?\]\.u_buffer\.} $name -> k] || [regexp {^core_rst_chain_n\\?\[(\d+)\\?\]} $name -> k]} {
    dict lappend members chain$k $inst
  } elseif {[regexp {^(dfe_(data|tag|valid)_q|u_ring\.|u_core_reset_sync\.|u_ring_reset_sync\.|core_rst_(spread|west)_n)} $name]} {
    dict lappend members west $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[regexp {^ser_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    set flop [driving_flop [$bterm getNet]]
    if {$flop ne "NULL"} {
      dict lappend members chain[expr {$bit / 4}] $flop
    }
  }
}

dict for {name box} $boxes {
  if {![dict exists $members $name]} {
    error "top regions: no cells for $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
  puts "Region $name: [llength [dict get $members $name]] cells in ([ord::dbu_to_microns [lindex $box 0]], [ord::dbu_to_microns [lindex $box 1]]) to ([ord::dbu_to_microns [lindex $box 2]], [ord::dbu_to_microns [lindex $box 3]])"
}
