# Clock skew across the hierarchy at the slow corner

# Two passes. The top pass (SKEW_PASS top) times the routed top with its
# SPEF and writes the late arrival of every register clock pin of the
# top and of every tile's clock pins, with the slew there. The tile pass
# (SKEW_PASS tile) times the routed tile alone from its clock ports,
# driven with the slew that the top gives them, and adds each register's
# arrival inside the tile to the arrival at each tile's clock pin. A
# clock fails when its registers over the whole hierarchy spread by more
# than SKEW_LIMIT ps, or those inside the tile by more than
# SKEW_TILE_LIMIT ps. Clock gates and macros are no registers here.
set pass $::env(SKEW_PASS)
set out $::env(SKEW_DIR)
file mkdir $out

foreach lef $::env(SKEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SKEW_DB)

# The constraints as the level's views were written: no driving cell,
# so that a tile's clock port is driven only by the slew given below
set source [open $::env(SKEW_SDC) r]
set target [open $out/${pass}.sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $out/${pass}.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match "ICG*" [get_name [get_lib_cells -of_objects $cell]]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

set clocks {core_clk ring_clk}
if {$pass eq "top"} {
  set table [open $out/top_arrivals.tsv w]
  foreach clock $clocks {
    foreach pin [register_pins $clock] {
      puts $table [format "%s\tregister\t%s\t%.3f\t0" $clock [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "dstx_tile"} {
        continue
      }
      set pin [get_pins "[$inst getName]/$clock"]
      puts $table [format "%s\ttile\t%s\t%.3f\t%.3f" $clock [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  close $table
  puts "Skew: top arrivals written to $out/top_arrivals.tsv"
  exit 0
}

# Tile pass: the top's figures, then the tile's own arrivals
set top [dict create]
set table [open $out/top_arrivals.tsv r]
while {[gets $table line] >= 0} {
  lassign [split $line "\t"] clock kind name arrival slew
  dict lappend top "$clock $kind" [list $name $arrival $slew]
}
close $table

set report [open $out/skew.rpt w]
set failures 0
foreach clock $clocks {
  if {![dict exists $top "$clock tile"] || ![dict exists $top "$clock register"]} {
    error "skew: no $clock arrivals in the top's table"
  }
  set slews [lmap entry [dict get $top "$clock tile"] {lindex $entry 2}]
  set_input_transition [tcl::mathfunc::max {*}$slews] [get_ports $clock]
  set inside [lmap pin [register_pins $clock] {get_property $pin arrival_max_rise}]
  if {[llength $inside] == 0} {
    error "skew: the tile has no registers on $clock"
  }
  set inside_low [tcl::mathfunc::min {*}$inside]
  set inside_high [tcl::mathfunc::max {*}$inside]

  set top_times [lmap entry [dict get $top "$clock register"] {lindex $entry 1}]
  set low [tcl::mathfunc::min {*}$top_times]
  set high [tcl::mathfunc::max {*}$top_times]
  set lines {}
  foreach entry [dict get $top "$clock tile"] {
    lassign $entry name arrival slew
    set low [expr {min($low, $arrival + $inside_low)}]
    set high [expr {max($high, $arrival + $inside_high)}]
    lappend lines [format "  %-22s clock pin %.1f ps, its registers %.1f to %.1f ps" $name $arrival \
      [expr {$arrival + $inside_low}] [expr {$arrival + $inside_high}]]
  }
  set spread [expr {$high - $low}]
  set inside_spread [expr {$inside_high - $inside_low}]
  set ok [expr {$spread <= $::env(SKEW_LIMIT) && $inside_spread <= $::env(SKEW_TILE_LIMIT)}]
  if {!$ok} {
    incr failures
  }
  set verdict [format "%s %s: %d top registers %.1f to %.1f ps, 8 x %d tile registers %.1f to %.1f ps after the pin; skew %.1f ps across the hierarchy (limit %s), %.1f ps inside the tile (limit %s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $clock [llength $top_times] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
    [llength $inside] $inside_low $inside_high $spread $::env(SKEW_LIMIT) $inside_spread $::env(SKEW_TILE_LIMIT)]
  puts $report $verdict
  puts $verdict
  foreach line $lines {
    puts $report $line
  }
}
close $report
exit [expr {$failures == 0 ? 0 : 1}]
