# Behind the leaf trees: SRAM clock pins, delay trim, timing repair
# Release 1.3's copy of the release's script, with the tile's measured insertion

source $::env(FLOW_ROOT)/top/geometry.tcl
source $::env(FLOW_ROOT)/top/clock_common.tcl
source $::env(FLOW_ROOT)/spare/top/tile_insertion.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster $::env(TOP_DELAY_BUFFER)]
set_propagated_clock [all_clocks]

# SRAM clock pins hang on the leaf net of their column's plain
# registers nearest to the pin, so the SRAM sees the clock when the
# registers around it do.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    continue
  }
  set k [top_chain_index $inst]
  set net [leaf_net_near core_clk_leaf_$k [iterm_centre $pin]]
  $pin connect $net
  puts "Clock finish: [$inst getName] clk on [$net getName]"
}

# Every port meets a buffer first. The flow's port buffering passes by
# the output ports that scan_en holds constant in this mode (the tiles'
# scan outputs) and the reset inputs, whose bypass gates stay as
# written, so each port still joined straight to logic gets one here,
# beside its pin. Clock ports have their entry buffers.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {core_clk ring_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] eq "OUTPUT") == [$iterm isOutputSignal] && ![string match "BUF*" [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net \
    -location $location
  incr port_buffers
}
puts "Clock finish: $port_buffers ports buffered"

# Delay trim: every group (a tile, a column's plain registers or its
# clock gates) is held back to the latest group's mean arrival at the
# slow corner, a stage of TOP_DELAY_BUFFER at a time, in two rounds.
# The tiles' taps are balanced by the tree itself, so all tiles get the
# stages that their mean asks for, and the taps stay matched.
estimate_parasitics -placement
set pads 0
foreach clock {core_clk ring_clk} {
  for {set round 1} {$round <= 2} {incr round} {
    set means [clock_group_arrivals $block $clock]
    set latest [tcl::mathfunc::max {*}[lmap group [dict keys $means] {lindex [dict get $means $group] 0}]]
    set tiles [lmap group [dict keys $means] {expr {[lindex $group 1] eq "tile" ? [lindex [dict get $means $group] 0] : [continue]}}]
    set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
    set added 0
    dict for {group values} $means {
      set arrival [expr {[lindex $group 1] eq "tile" ? $tile_mean : [lindex $values 0]}]
      set stages [expr {int(round(($latest - $arrival) / $::env(TOP_DELAY_STEP)))}]
      for {set i 0} {$i < $stages} {incr i} {
        pad_clock_group $group $delay_master
        incr added
      }
    }
    puts [format "Clock finish: %s round %d, latest group at %.1f ps, %d stages added" $clock $round $latest $added]
    incr pads $added
    estimate_parasitics -placement
  }
}
if {$pads > 0} {
  detailed_placement
  check_placement
}
foreach inst $::clock_buffers {
  set_dont_touch [$inst getName]
}
global_connect
estimate_parasitics -placement
report_clock_groups $block $::env(REPORTS_DIR)/clock_tree_cts.rpt

# Timing repair against the budgets of the built tree. The port budgets
# count from the mean clock arrival at the registers, which the SDC
# finds only once the tree stands, so the SDC is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long nets across the band, such as the scan inputs of the far tiles,
# get buffers here, because repair stops before the routes.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin 40 -cap_margin 30
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_groups $block $::env(REPORTS_DIR)/clock_tree_repaired.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
