# ECO 2 on release 1.3's routed tile: output register bits 0 and 2 load
# 1 in a quiet cycle, from spare cells of the nearest group

source [file join [file dirname [info script]] idle_common.tcl]

# The clear is the core reset or no modulator output
set reset_output [pin_net [rtl_inst core_reset_q] QN]
set run_output [pin_net [rtl_inst output_run_q] QN]

proc tile_clear {values} {
  lassign $values reset_inverted run_inverted
  return [expr {!$reset_inverted || $run_inverted}]
}

patch_lane lane {ser_data[0] ser_data[2]} {ser_data[0] ser_data[1] ser_data[2] ser_data[3]} \
  [list [$reset_output getName] [$run_output getName]] tile_clear

finish
