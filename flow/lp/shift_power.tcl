# Power of one level in scan shift at TT, from its sign-off layout

proc fail {message} {
  puts stderr "shift power: FAIL: $message"
  exit 1
}

foreach name {SHIFT_LEVEL SHIFT_LIBS SHIFT_LEFS SHIFT_DEF SHIFT_SPEF SHIFT_SDC SHIFT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(SHIFT_LIBS) $::env(SHIFT_LEFS) $::env(SHIFT_DEF) $::env(SHIFT_SPEF) $::env(SHIFT_SDC)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
set level $::env(SHIFT_LEVEL)

# Hardened partitions count with their own shift runs' figures, given as
# CELL=MW pairs, because their Liberty views carry no power.
set partition_mw [dict create]
if {[info exists ::env(SHIFT_PARTITION_MW)]} {
  foreach pair $::env(SHIFT_PARTITION_MW) {
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)=([0-9.]+)$} $pair -> cell mw]} {
      fail "SHIFT_PARTITION_MW entry '$pair' is not CELL=MW"
    }
    dict set partition_mw $cell $mw
  }
}

# Design
if {[catch {
  foreach lef $::env(SHIFT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
  }
  read_def $::env(SHIFT_DEF)
  read_spef $::env(SHIFT_SPEF)
} message]} {
  fail $message
}
if {[current_design] ne $level} {
  fail "$::env(SHIFT_DEF) holds [current_design], not $level"
}

# The SDC places its port budgets from the routed tree's mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
  fail "$::env(SHIFT_SDC): $message"
}
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {core_clk ring_clk}} {
  fail "the shift constraints define the clocks $clocks, core_clk and ring_clk expected"
}
set period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
if {[sta::time_ui_sta [get_property [get_clocks ring_clk] period]] != $period} {
  fail "core_clk and ring_clk have different shift periods"
}

# Activity of a shift of random data
# The clocks toggle at their SDC period, and every clock gate is open,
# since scan_en holds SE at 1. Each scan flop's output and each scan
# input changes with probability one half per shift cycle. scan_en and
# test_mode stay at 1 and the resets inactive. Other inputs are held.
set shift_density [expr {0.5 / $period}]
set scan_inputs [get_ports -quiet {scan_in[*]}]
set scan_input_names [lmap port $scan_inputs {get_name $port}]
foreach port [get_ports -quiet * -filter "direction == input"] {
  set name [get_name $port]
  if {$name in $clocks} {
    continue
  }
  if {$name in $scan_input_names} {
    sta::set_power_input_port_activity $port $shift_density 0.5
  } elseif {$name in {scan_en test_mode core_rst_n ring_rst_n}} {
    sta::set_power_input_port_activity $port 0.0 1.0
  } else {
    sta::set_power_input_port_activity $port 0.0 0.5
  }
}
if {[llength $scan_inputs] == 0 || [llength [get_ports -quiet scan_en]] == 0} {
  fail "$level has no scan_in or scan_en port"
}

# Macros' clocked outputs (SRAM read data, a partition's output
# registers and scan outputs) change like the flops.
set flop_outputs {}
set macro_outputs {}
foreach register [all_registers -edge_triggered] {
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    if {[string match "*_ASAP7_*" [get_property $register ref_name]]} {
      lappend flop_outputs $pin
    } else {
      lappend macro_outputs $pin
    }
  }
}
if {[llength $flop_outputs] == 0} {
  fail "no register outputs found"
}
foreach pin [concat $flop_outputs $macro_outputs] {
  sta::set_power_pin_activity $pin $shift_density 0.5
}
set partitions {}
foreach cell [get_cells *] {
  if {![string match "*_ASAP7_*" [get_property $cell ref_name]]} {
    lappend partitions $cell
  }
}

# Transition density adds the transitions of every input of a gate, so
# deep adder logic can show more than one transition a cycle, which a
# zero-delay shift never does. The share is reported, not capped.
set outputs 0
set above_one 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "output"} {
    incr outputs
    if {[lindex [get_property $pin activity] 0] * $period > 1.0} {
      incr above_one
    }
  }
}

# Power by group
with_output_to_variable design_report {report_power -digits 6}
with_output_to_variable annotation {report_activity_annotation}
set groups {}
foreach line [split $design_report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    fail "report_power has no $group line"
  }
}

# Partitions, each with its own run's figure
set partition_rows {}
set partition_total 0.0
foreach cell [lsort -unique [lmap instance $partitions {get_property $instance ref_name}]] {
  set count [llength [get_cells -quiet * -filter "ref_name == $cell"]]
  if {![string match "fakeram*" $cell]} {
    if {![dict exists $partition_mw $cell]} {
      fail "no shift power given for the partition $cell (SHIFT_PARTITION_MW)"
    }
    set each [dict get $partition_mw $cell]
    set partition_total [expr {$partition_total + $count * $each * 1e-3}]
    lappend partition_rows [list $cell $count $each]
  }
}

# Report
set report [open $::env(SHIFT_REPORT) w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
set title "Scan shift power of $level at TT"
line $title
line [string repeat = [string length $title]]
line ""
line "Layout: $::env(SHIFT_DEF)"
line "Parasitics: $::env(SHIFT_SPEF)"
line "Constraints: $::env(SHIFT_SDC)"
line ""
line [format "Activity: core_clk and ring_clk at %.0f ns with every clock gate open (scan_en at 1)." [expr {$period * 1e9}]]
line [format "%d scan flop outputs, %d macro outputs and %d scan inputs at 0.5 transitions per shift cycle, duty 0.5." \
  [llength $flop_outputs] [llength $macro_outputs] [llength $scan_inputs]]
line "scan_en and test_mode held at 1, resets inactive, other inputs held."
line "Logic between the registers takes the activity that the timer propagates from them."
line [format "%d of %d cell outputs (%.0f%%) get more than one transition per shift cycle that way, so logic is an upper estimate." \
  $above_one $outputs [expr {100.0 * $above_one / max($outputs, 1)}]]
line ""
set rows {}
foreach {group label} {Clock "clock network" Sequential registers Combinational logic Macro macros Pad pads Total total} {
  lassign [dict get $groups $group] internal switching leakage total
  lappend rows [list $label [format %.3f [expr {$internal * 1e3}]] [format %.3f [expr {$switching * 1e3}]] \
    [format %.1f [expr {$leakage * 1e6}]] [format %.3f [expr {$total * 1e3}]]]
}
set header {group "internal mW" "switching mW" "leakage uW" "total mW"}
set widths {}
foreach column [lsearch -all [lrepeat [llength $header] x] x] {
  set width 0
  foreach row [concat [list $header] $rows] {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row {cells widths} {
  set text [format "%-*s" [lindex $widths 0] [lindex $cells 0]]
  foreach cell [lrange $cells 1 end] width [lrange $widths 1 end] {
    append text "  " [format "%*s" $width $cell]
  }
  return $text
}
line $rule
line [row $header $widths]
line $rule
foreach row $rows {
  line [row $row $widths]
}
line $rule
line ""
set level_total [expr {[lindex [dict get $groups Total] 3] + $partition_total}]
foreach partition $partition_rows {
  lassign $partition cell count each
  line [format "%s: %d instances at %.3f mW each from its own shift run, %.3f mW in all (no Liberty power)." \
    $cell $count $each [expr {$count * $each}]]
}
if {[llength $partition_rows]} {
  line "The SRAMs count only what their Liberty view gives at the propagated activity."
}
line [format "total_mw %.4f" [expr {$level_total * 1e3}]]
line ""
line "Pins by the origin of their activity (input: set here, unannotated: propagated by the timer)"
line [string trim $annotation]
close $report
