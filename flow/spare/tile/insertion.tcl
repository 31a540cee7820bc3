# Mean clock arrival of the tile's registers behind each clock pin, for
# the top's tree: late at the slow and typical corners, early at the
# fast one, at the slew that the top's tap gives the pin

# One corner a session, in the view's own stage (sign-off's parasitics)
# and with the view's SDC, which abstract.tcl wrote before.
set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/abstract_$view_corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef
set_clock_latency -source 0 [all_clocks]

# Registers only: the clock gates are sinks of the tree but hold no data
set side [expr {$view_corner eq "fast" ? "min" : "max"}]
set out [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_${view_corner}_insertion.txt w]
foreach {clock slew} $::env(TILE_PIN_SLEW) {
  set_input_transition $slew [get_ports $clock]
  set times {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match "ICG*" [get_name [get_lib_cells -of_objects $cell]]]} {
      continue
    }
    lappend times [get_property $pin arrival_${side}_rise]
  }
  if {[llength $times] == 0} {
    error "insertion: no registers on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%s %s %.1f registers %d slew %s min %.1f max %.1f" $clock $side $mean [llength $times] $slew \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts "Insertion: $line"
  puts $out $line
}
close $out
