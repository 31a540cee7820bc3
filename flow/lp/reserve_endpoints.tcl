# Setup endpoints below the 60 ps reserve at the slow corner

# RESERVE_LEFS, RESERVE_LIBS, RESERVE_DEF, RESERVE_SPEF and RESERVE_SDC
# give the routed level, RESERVE_MODE names the mode of the SDC and
# RESERVE_REPORT the report, whose last line is the verdict. With
# RESERVE_BASE set to the base release's report of the same level and
# mode, the count may not exceed the base's.
set reserve 60.0
set errors {}

proc fail_now {message} {
  puts "FAIL reserve: $message"
  if {[info exists ::env(RESERVE_REPORT)] && $::env(RESERVE_REPORT) ne ""} {
    set channel [open $::env(RESERVE_REPORT) w]
    puts $channel "FAIL reserve: $message"
    close $channel
  }
  exit 1
}

# Inputs
foreach name {RESERVE_LEFS RESERVE_LIBS RESERVE_DEF RESERVE_SPEF RESERVE_SDC RESERVE_MODE RESERVE_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_now "$name is not set"
  }
}
foreach path [concat $::env(RESERVE_LEFS) $::env(RESERVE_LIBS) \
  [list $::env(RESERVE_DEF) $::env(RESERVE_SPEF) $::env(RESERVE_SDC)]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}
set base_report [expr {[info exists ::env(RESERVE_BASE)] ? [string trim $::env(RESERVE_BASE)] : ""}]
if {$base_report ne "" && ![file readable $base_report]} {
  fail_now "cannot read the base report $base_report"
}
set mode $::env(RESERVE_MODE)

# Layout, Liberty and parasitics
foreach lef $::env(RESERVE_LEFS) {
  read_lef $lef
}
foreach lib $::env(RESERVE_LIBS) {
  read_liberty $lib
}
read_def $::env(RESERVE_DEF)
set design [[ord::get_db_block] getName]

# The SDC finds the mean clock arrival from the extracted wires, and its
# port loads are annotated when the SPEF is read once more after it.
set spef $::env(RESERVE_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(RESERVE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set report [open $::env(RESERVE_REPORT) w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
line "Reserve endpoints of $design, mode $mode, slow corner"
line "  layout: $::env(RESERVE_DEF)"
line "  parasitics: $spef"
line "  constraints: $::env(RESERVE_SDC)"
line "  reserve: $reserve ps"

# Every setup endpoint, worst path each
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
# The modulator loop's endpoints are the integrator registers of both
# rails, as in the slice report.
proc in_loop {pin} {
  regexp {^u_mod_[iq]\.s[123]_q} [string map {\\ {}} $pin]
}
set loop_cells [get_cells -quiet {u_mod_i?s*_q* u_mod_q?s*_q*}]

set rows {}
set timed 0
set worst ""
set loop_worst ""
foreach end $ends {
  set slack [get_property $end slack]
  set pin [get_full_name [get_property $end endpoint]]
  if {![string is double -strict $slack]} {
    lappend errors "endpoint $pin has slack '$slack'"
    continue
  }
  incr timed
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $pin]
  }
  if {$slack < $reserve} {
    lappend rows [list $slack $pin]
  }
  if {[in_loop $pin] && ($loop_worst eq "" || $slack < [lindex $loop_worst 0])} {
    set loop_worst [list $slack $pin]
  }
}
set rows [lsort -real -index 0 $rows]
if {$timed == 0} {
  lappend errors "no setup endpoint was timed"
}
set loop_rows {}
foreach row $rows {
  if {[in_loop [lindex $row 1]]} {
    lappend loop_rows $row
  }
}

line "Timed setup endpoints: $timed"
line "Endpoints below the reserve: [llength $rows]"
if {[llength $loop_cells] > 0} {
  line "Modulator loop endpoints below the reserve: [llength $loop_rows] ([llength $loop_cells] loop registers)"
  if {$loop_worst eq ""} {
    lappend errors "no endpoint of the modulator loop was timed"
  } else {
    line "Modulator loop worst slack: [format %.1f [lindex $loop_worst 0]] ps at [lindex $loop_worst 1]"
  }
} else {
  line "Modulator loop endpoints below the reserve: none in this level (no loop registers)"
}
if {$worst ne ""} {
  line "Worst setup slack: [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
}
line ""
line [format "%10s  %-4s  %s" "slack ps" loop endpoint]
foreach row $rows {
  lassign $row slack pin
  line [format "%10.1f  %-4s  %s" $slack [expr {[in_loop $pin] ? "yes" : ""}] $pin]
}
line ""

# Base release
set base_count ""
if {$base_report ne ""} {
  set channel [open $base_report r]
  set text [read $channel]
  close $channel
  set last [lindex [split [string trim $text] "\n"] end]
  if {![string match "PASS reserve *" $last]} {
    lappend errors "the base report $base_report does not end in a pass"
  } elseif {![regexp -line {^Reserve endpoints of (\S+), mode (\S+),} $text -> base_design base_mode]} {
    lappend errors "the base report $base_report has no title line"
  } elseif {$base_design ne $design || $base_mode ne $mode} {
    lappend errors "the base report is of $base_design in mode $base_mode, not $design in mode $mode"
  } elseif {![regexp -line {^Endpoints below the reserve: (\d+)$} $text -> base_count]} {
    lappend errors "the base report $base_report gives no count"
    set base_count ""
  } else {
    line "Base: $base_count endpoints below the reserve in $base_report"
    if {[llength $rows] > $base_count} {
      lappend errors "[llength $rows] endpoints below the reserve, more than the base's $base_count"
    }
  }
}

foreach error $errors {
  line "ERROR: $error"
}
set figures "[llength $rows] endpoints below $reserve ps in $mode"
if {$base_count ne ""} {
  append figures " (base $base_count)"
}
if {[llength $errors] == 0} {
  line "PASS reserve $design: $figures"
} else {
  line "FAIL reserve $design: $figures, [llength $errors] errors"
}
close $report
exit [expr {[llength $errors] == 0 ? 0 : 1}]
