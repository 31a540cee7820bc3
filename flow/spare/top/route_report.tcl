# Routed timing of the top in one mode at one corner, with its clock groups
# Release 1.3's copy of the release's script, with the tile's measured insertion

# REPORT_STAGE names the database, REPORT_MODE the mode (its SDC is
# constraints/dstx_top_MODE.sdc) and REPORT_CORNER the only corner
# loaded. Parasitics come from the stage's SPEF, read again after the
# SDC so that its loads are annotated.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set report_corner $::env(REPORT_CORNER)

set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
source $::env(FLOW_ROOT)/top/geometry.tcl
source $::env(FLOW_ROOT)/top/clock_common.tcl
source $::env(FLOW_ROOT)/spare/top/tile_insertion.tcl

set report [open $::env(REPORTS_DIR)/route_${mode}_${report_corner}.rpt w]
proc line {text} {
  upvar report report
  puts $report $text
  puts $text
}

# Setup and hold
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  line [format "%s %s %s %s: worst slack %s ps, TNS %.1f ps, %d failing ends" \
    $stage $mode $report_corner $check [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total [llength $ends]]
}

# Paths from scan_en, which only the shift mode times
if {$mode eq "shift"} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      line "$stage $mode $report_corner scan_en $check: no path timed"
      continue
    }
    set path [lindex $paths 0]
    line [format "%s %s %s scan_en %s: worst slack %.1f ps at %s" $stage $mode $report_corner $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Clock groups by their late arrival at the loaded corner, a tile's
# group at its clock pin plus its insertion delay at that corner
set block [ord::get_db_block]
foreach clock {core_clk ring_clk} {
  set lows {}
  set highs {}
  set means [clock_group_arrivals $block $clock]
  foreach group [lsort [dict keys $means]] {
    lassign [dict get $means $group] late early count low high
    if {[lindex $group 1] eq "tile"} {
      set insertion [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_[expr {$report_corner eq "fast" ? "fast" : $report_corner eq "slow" ? "slow" : "typical"}].lib $clock]
      set late [expr {$late - [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_slow.lib $clock] + $insertion}]
      set early [expr {$early - [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_fast.lib $clock] + $insertion}]
      set low $late
      set high $late
    }
    lappend lows $low
    lappend highs $high
    puts $report [format "  %s %-12s %5d registers, arrival %.1f to %.1f ps" $clock [lrange $group 1 2] $count $low $high]
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dstx_tile"} {
      lappend taps [list [top_chain_index $inst] [get_property [get_pins "[$inst getName]/$clock"] arrival_max_rise]]
    }
  }
  set taps [lsort -integer -index 0 $taps]
  set tap_times [lmap tap $taps {lindex $tap 1}]
  line [format "%s %s %s clock %s: taps %s ps, mismatch %.1f ps" $stage $mode $report_corner $clock \
    [join [lmap time $tap_times {format %.1f $time}] " "] [expr {[tcl::mathfunc::max {*}$tap_times] - [tcl::mathfunc::min {*}$tap_times]}]]
  line [format "%s %s %s clock %s: group arrivals %.1f to %.1f ps, spread %.1f ps" $stage $mode $report_corner $clock \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
}

# Slew, capacitance and fanout limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
line "$stage $mode $report_corner limits: [llength [regexp -all -inline {\(VIOLATED\)} $limits]] pins over a slew, capacitance or fanout limit"

# Paths and checks behind the figures
foreach {title command} {
  "Worst setup paths" {report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
  "Worst hold paths" {report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
  "Constraints (check_setup)" {check_setup -verbose}
} {
  with_output_to_variable text $command
  puts $report "\n$title\n$text"
}
puts $report "\nLimits\n$limits"
close $report
