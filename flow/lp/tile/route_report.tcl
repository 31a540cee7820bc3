# Routed timing of one mode at one corner, with the clock tree's figures
# Release 1.5's copy, with the slew that the top's taps give the clock ports

# REPORT_STAGE names the database, REPORT_MODE the mode (its SDC is
# constraints/dstx_tile_MODE.sdc) and REPORT_CORNER the only corner
# loaded, so that every figure is that corner's alone. Parasitics come
# from the stage's SPEF. Clock slew is held to CLOCK_SLEW_LIMIT at every
# pin of the clock network, and the report's last line says whether it
# was met.
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set report_corner $::env(REPORT_CORNER)
set slew_limit $::env(CLOCK_SLEW_LIMIT)

set ::env(CORNERS) $report_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC finds the mean clock arrival from the extracted wires, and
# its loads are annotated when the SPEF is read once more after it.
set spef $::env(RESULTS_DIR)/$stage.spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Slew at the clock ports from the top's taps, where it is given
if {[info exists ::env(REPORT_PIN_SLEW)]} {
  foreach {clock slew} $::env(REPORT_PIN_SLEW) {
    set_input_transition $slew [get_ports $clock]
  }
}
read_spef $spef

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

# Register clock pins by clock, clock gates left out
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    if {[string match "ICG*" [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      dict lappend arrivals $name $arrival
    }
  }
}
dict for {name times} $arrivals {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  line [format "%s %s %s clock %s: %d registers, insertion %.1f / %.1f / %.1f ps (least, mean, most), skew %.1f ps" \
    $stage $mode $report_corner $name [llength $times] [lindex $times 0] $mean [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
}

# Slew at every pin of the clock network, traced from each clock port
# through buffers, inverters and clock gates to the register pins
set worst_slew 0.0
set worst_pin ""
set over {}
set clock_pins 0
set seen [dict create]
set frontier [get_nets -of_objects [get_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_name [get_full_name $pin]
      if {[dict exists $seen $pin_name]} {
        continue
      }
      dict set seen $pin_name 1
      incr clock_pins
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
      }
      if {$slew > $slew_limit} {
        lappend over [format "%s %.1f" $pin_name $slew]
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_name [get_lib_cells -of_objects $cell]]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne ""} {
          lappend next $output_net
        }
      }
    }
  }
  set frontier $next
}
line [format "%s %s %s clock slew: %d pins, worst %.1f ps at %s, %d over %s ps" \
  $stage $mode $report_corner $clock_pins $worst_slew $worst_pin [llength $over] $slew_limit]
foreach entry [lrange $over 0 19] {
  line "  over the limit: $entry"
}

# Slew, capacitance and fanout limits
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limit_lines [llength [regexp -all -inline {\(VIOLATED\)} $limits]]
line "$stage $mode $report_corner limits: $limit_lines pins over a slew, capacitance or fanout limit"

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

set slew_ok [expr {[llength $over] == 0}]
line "$stage $mode $report_corner clock slew [expr {$slew_ok ? "PASS" : "FAIL"}]"
close $report
if {!$slew_ok} {
  exit 1
}
