# The top's share of each lane path from a tile's ser_data pin to the
# top's output register, at the slow corner in func: the path from the
# pin to the register's D, its setup, less the capture clock's lead over
# the launch clock at the tile's clock pin

set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SHARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SHARE_SPEF)
source $::env(FLOW_ROOT)/top/geometry.tcl
source $::env(FLOW_ROOT)/top/clock_common.tcl
source $::env(FLOW_ROOT)/spare/top/tile_insertion.tcl

set report [open $::env(SHARE_REPORT) w]
puts $report "# bit, tile pin to D, setup and uncertainty less the capture clock's lead over the tile's clock pin, share of 300, slack (ps)"
set worst -1e9
for {set bit 0} {$bit < 32} {incr bit} {
  set tile [expr {$bit / 4}]
  set pin [get_pins "u_tile\\\[$tile\\\]/ser_data\[[expr {$bit % 4}]\]"]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    error "lane share: no path through ser_data\[$bit\]"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set at_pin ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      set at_pin [get_property $point arrival]
    }
  }
  set launch [get_property [get_pins "u_tile\\\[$tile\\\]/core_clk"] arrival_max_rise]
  if {$at_pin eq ""} {
    error "lane share: ser_data\[$bit\] path does not pass the tile's pins"
  }
  set at_d [get_property [lindex $points end] arrival]
  set required [get_property $end required]
  set period [get_property [get_property $end endpoint_clock] period]
  set slack [get_property $end slack]
  set share [expr {($at_d - $at_pin) + ($period + $launch - $required)}]
  set worst [expr {max($worst, $share)}]
  puts $report [format "ser_data\[%d\] %.1f %.1f %.1f %.1f" $bit [expr {$at_d - $at_pin}] \
    [expr {($period + $launch - $required) }] [expr {$share }] [expr {$slack }]]
}
puts $report [format "worst share %.1f ps of 300" [expr {$worst }]]
close $report
