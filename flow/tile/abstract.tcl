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
# clock port's driver would count into every arc of the model.
set source [open $::env(RESULTS_DIR)/$stage.sdc r]
set target [open $::env(RESULTS_DIR)/abstract_$view_corner.sdc w]
while {[gets $source line] >= 0} {
  if {![string match "set_driving_cell*" $line]} {
    puts $target $line
  }
}
close $source
close $target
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
