# Slice report: every scripted register on its site, and the loop's setup

set stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "3_place"}]
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  # Routed: the slow corner alone, the functional SDC behind the tree
  # and the extracted wires, read again after the SDC for its loads
  set ::env(CORNERS) slow
  source $::env(SCRIPTS_DIR)/util.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $stage.odb $stage.sdc
  if {[string match "3_*" $stage]} {
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
}

set block [ord::get_db_block]
set limit 2.0
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv r]
gets $sites
set rows {}
set worst 0.0
set missing 0
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    lappend rows [format "%-40s %9s %9s  missing" $name $x $y]
    continue
  }
  lassign [$inst getLocation] placed_x placed_y
  set placed_x [ord::dbu_to_microns $placed_x]
  set placed_y [ord::dbu_to_microns $placed_y]
  set distance [expr {hypot($placed_x - $x, $placed_y - $y)}]
  set worst [expr {max($worst, $distance)}]
  lappend rows [format "%-40s %9.3f %9.3f %9.3f %9.3f %6.3f" $name $x $y $placed_x $placed_y $distance]
}
close $sites

# Setup of the loop: paths that end at the integrators
set loop_pins [get_pins -quiet -of_objects [get_cells -quiet {u_mod_i?s*_q* u_mod_q?s*_q*}] -filter "direction == input"]
set loop_slack "none"
if {[llength $loop_pins] > 0} {
  set ends [find_timing_paths -scenes slow -path_delay max -to $loop_pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] > 0} {
    set loop_slack [format %.1f [get_property [lindex $ends 0] slack]]
  }
}

set place_ok [expr {$missing == 0 && $worst <= $limit && [llength $rows] > 0}]
set setup_ok [expr {$loop_slack ne "none" && $loop_slack >= 0}]
set report [open $::env(REPORTS_DIR)/[expr {$stage eq "3_place" ? "slice.rpt" : "slice_$stage.rpt"}] w]
puts $report "Slice report on $stage: [llength $rows] registers, worst distance [format %.3f $worst] um (limit $limit um), $missing missing"
puts $report "Loop setup at the slow corner: worst slack $loop_slack ps"
puts $report "Placement [expr {$place_ok ? "PASS" : "FAIL"}], loop setup [expr {$setup_ok ? "PASS" : "FAIL"}]"
puts $report ""
puts $report [format "%-40s %9s %9s %9s %9s %6s" register site_x site_y placed_x placed_y um]
foreach row $rows {
  puts $report $row
}
close $report
puts "Slice report on $stage: [llength $rows] registers, worst [format %.3f $worst] um, loop slack $loop_slack ps, placement [expr {$place_ok ? "PASS" : "FAIL"}], loop setup [expr {$setup_ok ? "PASS" : "FAIL"}]"

# The routed report is the one that the requirement asks for, so a miss
# there stops the build
if {$stage ne "3_place" && !($place_ok && $setup_ok)} {
  exit 1
}
