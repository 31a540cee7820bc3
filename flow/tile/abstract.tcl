# Tile views for the top: LEF and one Liberty a corner (slow, typical or
# fast), from the placed tile or, with ABSTRACT_STAGE 6_final, from the
# routed tile and its extracted wires

# One corner a session, so that the fast view gets the fast clock-to-output.
set view_corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $view_corner
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# The views come from the SDC without its driving cells, because the
# clock port's driver would count into every arc of the model, and
# without the flow's multicycle on scan_en, which stands for the 10 ns
# shift clock and would shift the arcs of scan_en by nine periods: the
# top times scan_en against the shift clock itself. A command that the
# SDC writer continues over several lines is read whole.
set source [open $::env(RESULTS_DIR)/$stage.sdc r]
set target [open $::env(RESULTS_DIR)/abstract_$view_corner.sdc w]
set command ""
set dropped 0
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {[string index $line end] eq "\\"} {
    continue
  }
  if {[string match "set_driving_cell*" $command] || [string match "set_multicycle_path*scan_en*" $command]} {
    incr dropped
  } else {
    puts -nonewline $target $command
  }
  set command ""
}
puts -nonewline $target $command
close $source
close $target
puts "Abstract: $dropped commands left out of the view's SDC"
read_sdc $::env(RESULTS_DIR)/abstract_$view_corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
