# Clock arrival at each spare flop against the registers around it, at FF

# ARRIVAL_LEFS, ARRIVAL_LIBS, ARRIVAL_DEF, ARRIVAL_SPEF and ARRIVAL_SDC
# give the routed level at the fast corner, ARRIVAL_MAP its spare map,
# ARRIVAL_BUFFER_LIB the Liberty file that holds the spare buffer at the
# fast corner and ARRIVAL_REPORT the report, whose last line is the
# verdict. With ARRIVAL_BASE set to the base release's report of the
# same level, the worst difference may exceed the base's by no more than
# the spare buffer's delay.
set radius 15.0
set buffer_cell BUFx4_ASAP7_75t_R
set buffer_slew 10.0
set errors {}

proc fail_now {message} {
  puts "FAIL spare arrival: $message"
  if {[info exists ::env(ARRIVAL_REPORT)] && $::env(ARRIVAL_REPORT) ne ""} {
    set channel [open $::env(ARRIVAL_REPORT) w]
    puts $channel "FAIL spare arrival: $message"
    close $channel
  }
  exit 1
}

# Inputs
foreach name {ARRIVAL_LEFS ARRIVAL_LIBS ARRIVAL_DEF ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_MAP ARRIVAL_BUFFER_LIB ARRIVAL_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail_now "$name is not set"
  }
}
foreach path [concat $::env(ARRIVAL_LEFS) $::env(ARRIVAL_LIBS) [list $::env(ARRIVAL_DEF) $::env(ARRIVAL_SPEF) \
  $::env(ARRIVAL_SDC) $::env(ARRIVAL_MAP) $::env(ARRIVAL_BUFFER_LIB)]] {
  if {![file readable $path]} {
    fail_now "cannot read $path"
  }
}
set base_report [expr {[info exists ::env(ARRIVAL_BASE)] ? [string trim $::env(ARRIVAL_BASE)] : ""}]
if {$base_report ne "" && ![file readable $base_report]} {
  fail_now "cannot read the base report $base_report"
}

# Layout, Liberty and parasitics
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
set block [ord::get_db_block]
set design [$block getName]

# The SDC finds the mean clock arrival from the extracted wires, and its
# port loads are annotated when the SPEF is read once more after it.
set spef $::env(ARRIVAL_SPEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set report [open $::env(ARRIVAL_REPORT) w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
line "Spare flop clock arrival of $design, fast corner"
line "  layout: $::env(ARRIVAL_DEF)"
line "  parasitics: $spef"
line "  constraints: $::env(ARRIVAL_SDC)"
line "  spare map: $::env(ARRIVAL_MAP)"
line "  radius: $radius um (Manhattan, cell centres)"

# Spare flops of the map
set channel [open $::env(ARRIVAL_MAP) r]
gets $channel header
if {![string match "group,group_x_um,group_y_um,instance,function,master,*" $header]} {
  close $channel
  fail_now "$::env(ARRIVAL_MAP) has no spare map header"
}
set mapped {}
while {[gets $channel row] >= 0} {
  set fields [split $row ,]
  if {[llength $fields] < 10} {
    lappend errors "spare map line '$row' has [llength $fields] fields"
    continue
  }
  if {[string match "flop*" [lindex $fields 4]]} {
    lappend mapped [lindex $fields 3]
  }
}
close $channel

# Registers by clock pin, clock gates and macros left out
proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares {}
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set row [list [$inst getName] [centre $inst] $clocks $arrival]
  if {[string match "spare*" [$inst getName]]} {
    lappend spares $row
  } else {
    lappend registers $row
  }
}

# Every flop of the map in the layout, and no other spare flop
set found [lmap row $spares {lindex $row 0}]
foreach name $mapped {
  if {$name ni $found} {
    lappend errors "spare flop $name of the map is not a clocked register in the layout"
  }
}
foreach name $found {
  if {$name ni $mapped} {
    lappend errors "spare flop $name is not in the map"
  }
}
line "Spare flops: [llength $spares] in the layout, [llength $mapped] in the map"
line "Functional registers: [llength $registers]"
if {[llength $spares] == 0 || [llength $registers] == 0} {
  lappend errors "no spare flop or no register was found"
}

proc figure {value} {
  string is double -strict $value
}

# Worst difference for each spare flop, over the registers of its clock
# within the radius
set rows {}
set alone {}
set pairs 0
foreach spare $spares {
  lassign $spare spare_name spare_point spare_clocks spare_arrival
  lassign $spare_point spare_x spare_y
  if {[llength $spare_clocks] != 1 || ![figure $spare_arrival]} {
    lappend errors "spare flop $spare_name has clocks '$spare_clocks' and arrival '$spare_arrival'"
    continue
  }
  set worst ""
  set near 0
  foreach register $registers {
    lassign $register name point clocks arrival
    lassign $point x y
    if {abs($x - $spare_x) + abs($y - $spare_y) > $radius || $clocks ne $spare_clocks} {
      continue
    }
    if {![figure $arrival]} {
      lappend errors "register $name has arrival '$arrival'"
      continue
    }
    incr near
    set difference [expr {abs($arrival - $spare_arrival)}]
    if {$worst eq "" || $difference > [lindex $worst 0]} {
      set worst [list $difference $name $arrival]
    }
  }
  incr pairs $near
  if {$worst eq ""} {
    lappend alone $spare_name
    continue
  }
  lappend rows [list {*}$worst $spare_name $spare_clocks $spare_arrival $near]
}
set rows [lsort -real -decreasing -index 0 $rows]
if {[llength $rows] == 0} {
  lappend errors "no register lies within $radius um of a spare flop on its clock"
}
line "Pairs within the radius: $pairs, spare flops with no register of their clock nearby: [llength $alone]"
foreach name $alone {
  line "  alone: $name"
}

# Spare buffer at FF from its Liberty table, bilinear within the table
# and linear beyond it, as the timer does. The load is the D pin of the
# spare flop, where a hold fix would put the buffer.
proc table {text name} {
  set pattern [string map [list NAME $name] {NAME \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\);}]
  if {![regexp $pattern $text -> index_1 index_2 values]} {
    return ""
  }
  set matrix {}
  foreach item [regexp -all -inline {"[^"]*"} $values] {
    lappend matrix [split [string map {\" "" " " ""} $item] ,]
  }
  list [split [string map {" " ""} $index_1] ,] [split [string map {" " ""} $index_2] ,] $matrix
}
proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  list $i [expr {($value - $low) / double($high - $low)}]
}
proc lookup {table slew load} {
  lassign $table slews loads matrix
  lassign [bracket $slews $slew] i u
  lassign [bracket $loads $load] j v
  set a [lindex $matrix $i $j]
  set b [lindex $matrix $i [expr {$j + 1}]]
  set c [lindex $matrix [expr {$i + 1}] $j]
  set d [lindex $matrix [expr {$i + 1}] [expr {$j + 1}]]
  expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}
}

set buffer_lib $::env(ARRIVAL_BUFFER_LIB)
set channel [open $buffer_lib rb]
set text [read $channel]
close $channel
if {[string match "*.gz" $buffer_lib]} {
  set text [zlib gunzip $text]
}
set buffer_delay ""
set start [string first "cell ($buffer_cell)" $text]
set flop_masters [lsort -unique [lmap row $spares {
  set master [[[$block findInst [lindex $row 0]] getMaster] getName]
}]]
set flop_pin [lindex [get_lib_pins -quiet */[lindex $flop_masters 0]/D] 0]
set buffer_load [expr {$flop_pin eq "" ? "" : [get_property $flop_pin capacitance]}]
if {$start < 0} {
  lappend errors "no cell $buffer_cell in $buffer_lib"
} elseif {[llength $flop_masters] != 1 || ![figure $buffer_load]} {
  lappend errors "no single spare flop master with a D pin capacitance ($flop_masters)"
} else {
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  set cell [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set rise [table $cell cell_rise]
  set fall [table $cell cell_fall]
  if {$rise eq "" || $fall eq ""} {
    lappend errors "no cell_rise and cell_fall table of $buffer_cell in $buffer_lib"
  } else {
    set rise_delay [lookup $rise $buffer_slew $buffer_load]
    set fall_delay [lookup $fall $buffer_slew $buffer_load]
    set buffer_delay [expr {min($rise_delay, $fall_delay)}]
    line [format "Spare buffer %s at FF: %.1f ps (rise %.1f ps, fall %.1f ps), input slew %.1f ps,\
      load %.3f fF (%s/D), from %s" $buffer_cell $buffer_delay $rise_delay $fall_delay $buffer_slew \
      $buffer_load [lindex $flop_masters 0] [file tail $buffer_lib]]
  }
}

# Figures
set worst_text ""
if {[llength $rows] > 0} {
  lassign [lindex $rows 0] difference name arrival spare_name spare_clocks spare_arrival near
  set worst_text [format %.1f $difference]
  line [format "Worst clock-arrival difference: %.1f ps between %s (%.1f ps) and %s (%.1f ps) on %s" \
    $difference $spare_name $spare_arrival $name $arrival $spare_clocks]
}
line ""
line [format "%9s  %-22s %9s  %4s  %9s  %s" "worst ps" "spare flop" "arrival" near arrival register]
foreach row $rows {
  lassign $row difference name arrival spare_name spare_clocks spare_arrival near
  line [format "%9.1f  %-22s %9.1f  %4d  %9.1f  %s" $difference $spare_name $spare_arrival $near $arrival $name]
}
line ""

# Base release
set base_worst ""
if {$base_report ne ""} {
  set channel [open $base_report r]
  set text [read $channel]
  close $channel
  set last [lindex [split [string trim $text] "\n"] end]
  if {![string match "PASS spare arrival *" $last]} {
    lappend errors "the base report $base_report does not end in a pass"
  } elseif {![regexp -line {^Spare flop clock arrival of (\S+),} $text -> base_design]} {
    lappend errors "the base report $base_report has no title line"
  } elseif {$base_design ne $design} {
    lappend errors "the base report is of $base_design, not $design"
  } elseif {![regexp -line {^Worst clock-arrival difference: ([0-9.]+) ps } $text -> base_worst] ||
    ![figure $base_worst]} {
    lappend errors "the base report $base_report gives no worst difference"
    set base_worst ""
  } else {
    line "Base: worst difference $base_worst ps in $base_report"
    if {$worst_text ne "" && $buffer_delay ne "" && $worst_text - $base_worst > [format %.1f $buffer_delay]} {
      lappend errors [format "worst difference %s ps exceeds the base's %s ps by %.1f ps, more than one %s (%.1f ps)" \
        $worst_text $base_worst [expr {$worst_text - $base_worst}] $buffer_cell $buffer_delay]
    }
  }
}

foreach error $errors {
  line "ERROR: $error"
}
set figures "worst difference [expr {$worst_text eq "" ? "none" : "$worst_text ps"}]"
if {$base_worst ne ""} {
  append figures " (base $base_worst ps)"
}
if {$buffer_delay ne ""} {
  append figures [format ", %s %.1f ps" $buffer_cell $buffer_delay]
}
if {[llength $errors] == 0} {
  line "PASS spare arrival $design: $figures"
} else {
  line "FAIL spare arrival $design: $figures, [llength $errors] errors"
}
close $report
exit [expr {[llength $errors] == 0 ? 0 : 1}]
