# Placed timing: setup at the slow corner, hold at the fast one

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
set period [get_property [get_clocks core_clk] period]
foreach {corner delay check} {slow max setup fast min hold} {
  set worst [get_property [lindex [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack] 0] slack]
  set ends [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  set line [format "placed %s %s: worst slack %.1f ps (%.1f%% of core_clk), TNS %.1f ps, %d failing ends" \
    $check $corner $worst [expr {100.0 * $worst / $period}] $total [llength $ends]]
  puts $line
  puts $report $line
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match "TAPCELL*" [$master getName]]} {
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
  }
}
set line [format "placed area: %.1f um2 of cells and taps (%d cells), %.1f um2 of macros, %.1f%% of the core, SLVT %.1f%% of cells" \
  $cell_area $cells $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]
puts $line
puts $report $line

puts $report "\nWorst setup paths at the slow corner"
close $report
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $::env(REPORTS_DIR)/place_timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout capacitance} -digits 1 > $::env(REPORTS_DIR)/place_paths.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $::env(REPORTS_DIR)/place_paths.rpt
